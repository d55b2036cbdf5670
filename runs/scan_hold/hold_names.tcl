# Lists the hold buffers of a database (instances named hold*, as repair_timing -hold names
# them), one name a line, so that each buffer of a later database can be traced to the stage
# that made it. Reads the database only.
#   CHECK_DB=build/flow/cts/ldpc_dec.odb HOLD_NAMES_OUT=cts.names \
#     openroad -no_init -no_splash -threads 1 -exit runs/scan_hold/hold_names.tcl

# INPUTS
foreach name {CHECK_DB HOLD_NAMES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_names: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(CHECK_DB)]} {
    puts "hold_names: no database at $::env(CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "hold_names: $::env(CHECK_DB) holds no block"
    exit 1
}

# NAMES
set names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    puts "hold_names: no instance named hold* in $::env(CHECK_DB)"
    exit 1
}
set names [lsort $names]
set channel [open $::env(HOLD_NAMES_OUT) w]
puts $channel [join $names \n]
close $channel
puts "hold_names: [llength $names] hold buffers of $::env(CHECK_DB) written to $::env(HOLD_NAMES_OUT)"
