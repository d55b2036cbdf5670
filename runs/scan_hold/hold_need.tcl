# Measures how many hold buffers the routed design still needs. Each string of hold buffers
# (instances named hold*, followed from its first buffer to the non-hold pins that it feeds)
# is timed on the extracted parasitics, and a string is counted as not needed where the hold
# slack at every pin it feeds is at least its own delay, at the fast and the slow corner.
#   FLOW_HOME=/opt/orfs/flow FLOW_ROOT=$PWD FLOW_STAGE_DIR=/tmp/holdneed \
#   CHECK_DB=build/flow/final/ldpc_dec.odb CHECK_SPEF=build/flow/final/extracted.spef \
#   HOLD_STAGES="cts=cts.names route=route.names eco=eco.names eco2=eco2.names eco3=eco3.names" \
#     openroad -no_init -no_splash -threads 4 -exit runs/scan_hold/hold_need.tcl
# HOLD_STAGES pairs each stage with the list that runs/scan_hold/hold_names.tcl wrote from its
# database, in flow order. HOLD_NEED_CSV, if set, receives one row per string.

# INPUTS
proc fail {message} {
    puts "hold_need: $message"
    exit 1
}
foreach name {FLOW_HOME FLOW_ROOT CHECK_DB CHECK_SPEF HOLD_STAGES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(CHECK_DB)]} {
    fail "no database at $::env(CHECK_DB)"
}
if {![file isfile $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
    fail "no parasitics at $::env(CHECK_SPEF)"
}
set stages {}
array set made_in {}
foreach pair $::env(HOLD_STAGES) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> stage_name list_file]} {
        fail "HOLD_STAGES entry $pair is not stage=file"
    }
    if {![file isfile $list_file]} {
        fail "no name list $list_file for stage $stage_name"
    }
    lappend stages $stage_name
    set channel [open $list_file]
    set listed [split [string trim [read $channel]] \n]
    close $channel
    if {[llength $listed] == 0} {
        fail "name list $list_file of stage $stage_name is empty"
    }
    foreach name $listed {
        if {![info exists made_in($name)]} {
            set made_in($name) $stage_name
        }
    }
}

# VIEWS
set ::env(FLOW_STAGE) route
source $::env(FLOW_ROOT)/flow/ldpc_dec/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clocks.tcl
source $::env(FLOW_ROOT)/flow/lib/extract.tcl
source $::env(FLOW_ROOT)/flow/ldpc_dec/backend.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CHECK_DB) holds no block"
}

# STRINGS
proc is_hold {inst} { string match hold* [$inst getName] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc end_class {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential] && $pin in {SI D}} {
        return $pin
    }
    return other
}

set strings {}
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    set input NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail "hold buffer [$inst getName] has no connected input"
    }
    set first 1
    foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} { set first 0 }
    }
    if {!$first} continue

    # Each end pin keeps the output of the buffer that drives it.
    set chain {}
    set ends {}
    set queue [list $inst]
    while {[llength $queue]} {
        set next {}
        foreach buffer $queue {
            lappend chain $buffer
            foreach iterm [$buffer getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} continue
                    if {[is_hold [$sink getInst]]} {
                        lappend next [$sink getInst]
                    } else {
                        lappend ends [list [pin_name $sink] [end_class $sink] [pin_name $iterm]]
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend ends [list [$bterm getName] other [pin_name $iterm]]
                }
            }
        }
        set queue $next
    }
    if {[llength $ends] == 0} {
        fail "hold string from [$inst getName] feeds no pin"
    }
    set name [$inst getName]
    if {![info exists made_in($name)]} {
        fail "hold buffer $name is in none of the stage lists"
    }
    set made {}
    foreach buffer $chain {
        if {![info exists made_in([$buffer getName])]} {
            fail "hold buffer [$buffer getName] is in none of the stage lists"
        }
        lappend made $made_in([$buffer getName])
    }
    lappend strings [dict create first $name input [pin_name $input] length [llength $chain] \
        ends $ends stage $made_in($name) made $made buffers [lmap buffer $chain {$buffer getName}]]
}
if {$buffers == 0} {
    fail "no instance named hold* in $::env(CHECK_DB)"
}
puts "hold_need: $buffers hold buffers in [llength $strings] strings"

# PARASITICS
# Loaded as the final stage loads them: constraints after the parasitics, then the parasitics
# once more, because the port budgets take their reference from the clock arrivals.
set ::clock_tree_built 1
flow_read_sdc impl
read_spef_all_corners $::env(CHECK_SPEF)
flow_read_sdc impl
read_spef_all_corners $::env(CHECK_SPEF)
set corners {fast slow}

# HOLD PATHS
# The worst hold path to each end pin is taken per corner. Timing endpoints are found in one
# query; a pin that ends no path (a gate input) takes the worst path through it instead.
proc path_points {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
        dict set points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return $points
}
set end_pins {}
foreach string $strings {
    foreach end [dict get $string ends] {
        lappend end_pins [lindex $end 0]
    }
}
set end_pins [lsort -unique $end_pins]
proc sta_object {name} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] == 0} {
        fail "no pin or port $name in the timing graph"
    }
    return $object
}
# Paths name their pins as the timing graph does, which may differ from the database.
array set graph_name {}
set objects {}
foreach name $end_pins {
    set object [sta_object $name]
    set graph_name($name) [get_full_name $object]
    lappend objects $object
}
array set worst {}
foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -to $objects \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![info exists worst($corner,$end)] || $slack < [lindex $worst($corner,$end) 0]} {
            set worst($corner,$end) [list $slack [path_points $path_end]]
        }
    }
    set through 0
    foreach name $end_pins {
        set key $corner,$graph_name($name)
        if {[info exists worst($key)]} continue
        incr through
        foreach path_end [find_timing_paths -path_delay min -corner $corner -through [sta_object $name] \
                -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
                set worst($key) [list $slack [path_points $path_end]]
            }
        }
    }
    puts "hold_need: $corner corner, [llength $end_pins] end pins, $through timed through the pin"
}

# SURPLUS
# A string's delay runs from its first buffer's input to the output that drives the end pin,
# along the worst hold path to that pin. The surplus at a corner takes that corner's own
# delay, because that is what leaves the path when the string is taken out.
# Buffers that could go from a string that must stay, by its mean buffer delay. This is an
# estimate: the wires that join up when buffers go are not timed.
proc removable {row margin} {
    set length [dict get $row length]
    if {[dict get $row surplus] >= $margin} {
        return $length
    }
    set count [expr {$length - 1}]
    foreach corner {fast slow} {
        set mean [expr {[dict get $row delay_$corner] / $length}]
        set spare [expr {[dict get $row slack_$corner] - $margin}]
        set fit [expr {$mean > 0 && $spare > 0 ? int(floor($spare / $mean)) : 0}]
        set count [expr {min($count, $fit)}]
    }
    return $count
}

set rows {}
set untimed 0
foreach string $strings {
    set classes {}
    foreach end [dict get $string ends] {
        lappend classes [lindex $end 1]
    }
    set classes [lsort -unique $classes]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    set row [dict create first [dict get $string first] stage [dict get $string stage] class $class \
        length [dict get $string length] ends [llength [dict get $string ends]] made [dict get $string made]]
    set timed 1
    set shared 0
    foreach corner $corners {
        set slack_worst 1e30
        set delay_worst 0
        set surplus_worst 1e30
        foreach end [dict get $string ends] {
            lassign $end name end_class output
            set key $corner,$graph_name($name)
            if {![info exists worst($key)]} {
                set timed 0
                continue
            }
            lassign $worst($key) slack points
            if {![dict exists $points [dict get $string input]] || ![dict exists $points $output]} {
                fail "the $corner hold path to $name misses the string from [dict get $string first]"
            }
            set delay [expr {[dict get $points $output] - [dict get $points [dict get $string input]]}]
            # A string whose worst path also runs through another string shares its slack with it.
            foreach pin [dict keys $points] {
                if {[regexp {^(hold[0-9]+)/} $pin -> other] && $other ni [dict get $string buffers]} {
                    set shared 1
                }
            }
            set slack_worst [expr {min($slack_worst, $slack)}]
            set delay_worst [expr {max($delay_worst, $delay)}]
            set surplus_worst [expr {min($surplus_worst, $slack - $delay)}]
        }
        dict set row slack_$corner $slack_worst
        dict set row delay_$corner $delay_worst
        dict set row surplus_$corner $surplus_worst
    }
    if {!$timed} {
        incr untimed
        puts "hold_need: no hold path at an end pin of the string from [dict get $string first]"
        continue
    }
    dict set row surplus [expr {min([dict get $row surplus_fast], [dict get $row surplus_slow])}]
    dict set row shared $shared
    dict set row removable [removable $row 0]
    lappend rows $row
}
if {$untimed > 0} {
    fail "$untimed strings have an end pin with no hold path"
}

if {[info exists ::env(HOLD_NEED_CSV)] && $::env(HOLD_NEED_CSV) ne ""} {
    set channel [open $::env(HOLD_NEED_CSV) w]
    set fields {first stage class length ends delay_fast delay_slow slack_fast slack_slow surplus_fast surplus_slow surplus removable shared}
    puts $channel [join $fields ,]
    foreach row $rows {
        set values {}
        foreach field $fields {
            lappend values [dict get $row $field]
        }
        puts $channel [join $values ,]
    }
    close $channel
}

# TABLES
proc tally {rows key margin} {
    set table [dict create]
    foreach row $rows {
        set group [dict get $row $key]
        if {![dict exists $table $group]} {
            dict set table $group {strings 0 buffers 0 free_strings 0 free_buffers 0 partial_strings 0 partial_buffers 0}
        }
        set counts [dict get $table $group]
        dict incr counts strings
        dict incr counts buffers [dict get $row length]
        if {[dict get $row surplus] >= $margin} {
            dict incr counts free_strings
            dict incr counts free_buffers [dict get $row length]
        } elseif {[removable $row $margin] > 0} {
            dict incr counts partial_strings
            dict incr counts partial_buffers [removable $row $margin]
        }
        dict set table $group $counts
    }
    return $table
}
proc print_tally {title table} {
    puts ""
    puts $title
    puts [format "%-14s %8s %8s %13s %13s %15s %15s" group strings buffers "free strings" "free buffers" \
        "partial strings" "est. buffers"]
    dict for {group counts} $table {
        dict with counts {
            puts [format "%-14s %8d %8d %13d %13d %15d %15d" $group $strings $buffers $free_strings \
                $free_buffers $partial_strings $partial_buffers]
        }
    }
}
set ordered [lsort -command {apply {{a b} {
    set order [expr {[lsearch $::stages [dict get $a stage]] - [lsearch $::stages [dict get $b stage]]}]
    if {$order != 0} { return $order }
    return [string compare [dict get $a class] [dict get $b class]]
}}} $rows]
foreach row $ordered {
    dict set row key "[dict get $row stage] [dict get $row class]"
    lappend keyed $row
}
# Free strings have a surplus of at least 0 ps, or of the repair's own 10 ps hold margin in the
# last two tables, and the partial estimate keeps the same slack.
dict for {name field} {"By stage" stage "By end pin class" class "By stage and end pin class" key} {
    print_tally $name [tally $keyed $field 0]
}
set everything [lmap row $keyed {dict set row all all}]
print_tally "All strings" [tally $everything all 0]
print_tally "By stage, keeping 10 ps of hold slack" [tally $keyed stage 10]
print_tally "All strings, keeping 10 ps of hold slack" [tally $everything all 10]

# Free strings in series on one path are each tested alone and cannot all go together.
set shared_free 0
set shared_buffers 0
foreach row $rows {
    if {[dict get $row shared] && [dict get $row surplus] >= 0} {
        incr shared_free
        incr shared_buffers [dict get $row length]
    }
}
puts ""
puts "Free strings whose worst path runs through another string: $shared_free ($shared_buffers buffers)"

# A string can hold buffers of several stages, so the buffers are also counted by the stage
# that made each of them, as freed with their whole string.
puts ""
puts "By the stage that made each buffer"
puts [format "%-14s %8s %13s %13s %15s" stage buffers "free at 0 ps" "free at 10 ps" "in mixed strings"]
foreach stage $stages {
    set counts [dict create buffers 0 free 0 free_margin 0 mixed 0]
    foreach row $rows {
        set made [dict get $row made]
        set own [llength [lsearch -all -exact $made $stage]]
        if {$own == 0} continue
        dict incr counts buffers $own
        if {[dict get $row surplus] >= 0} { dict incr counts free $own }
        if {[dict get $row surplus] >= 10} { dict incr counts free_margin $own }
        if {[llength [lsort -unique $made]] > 1} { dict incr counts mixed $own }
    }
    puts [format "%-14s %8d %13d %13d %15d" $stage [dict get $counts buffers] [dict get $counts free] \
        [dict get $counts free_margin] [dict get $counts mixed]]
}

# Surplus bins of 5 ps, the lower edge inclusive, the worse of the two corners.
set low 1e30
set high -1e30
foreach row $rows {
    set low [expr {min($low, [dict get $row surplus])}]
    set high [expr {max($high, [dict get $row surplus])}]
}
set first_bin [expr {int(floor($low / 5.0))}]
set last_bin [expr {int(floor($high / 5.0))}]
set histogram [dict create]
foreach row $keyed {
    dict incr histogram "[dict get $row key],[expr {int(floor([dict get $row surplus] / 5.0))}]"
}
set keys {}
foreach row $keyed {
    if {[dict get $row key] ni $keys} { lappend keys [dict get $row key] }
}
puts ""
puts "Surplus histogram (strings per 5 ps bin, worse corner)"
set header [format "%-10s" "bin ps"]
foreach key $keys {
    append header [format " %11s" [string map {" " :} $key]]
}
puts $header
for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
    set line [format "%-10s" "[expr {$bin * 5}]..[expr {$bin * 5 + 5}]"]
    set any 0
    foreach key $keys {
        set count [expr {[dict exists $histogram "$key,$bin"] ? [dict get $histogram "$key,$bin"] : 0}]
        if {$count} { set any 1 }
        append line [format " %11d" $count]
    }
    if {$any} { puts $line }
}
