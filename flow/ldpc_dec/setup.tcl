source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/slices.tcl
source $::env(FLOW_ROOT)/flow/lib/scan.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/config.tcl

set_thread_count [flow_env FLOW_THREADS 4]
suppress_message STA 1212
suppress_message ORD 2011

set stage [flow_env FLOW_STAGE]
flow_read_views [dict get $stage_corners $stage] $place_vts $macro_masters

# Weak cells stay out, and SLVT waits for the slack-driven repair after the clock tree.
proc flow_dont_use {} {
    set_dont_use $::place_dont_use
    if {$::stage ni $::slvt_stages} {
        set_dont_use *_ASAP7_75t_SL
    }
}
