# DRC CHECK
# Stops the stage when detailed routing leaves a marker. A missing report, or a marker
# count that differs from the router's own, stops it as well.
proc route_drc_check {report {reported ""}} {
    if {![file exists $report]} {
        error "flow: no DRC report $report"
    }
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$reported ne "" && $reported != $markers} {
        error "flow: detailed route reports $reported violations, $report holds $markers"
    }
    if {$markers > 0} {
        error "flow: detailed route left $markers violations, see $report"
    }
    puts "flow: detailed route clean (0 violations in $report)"
}
