# ============================================================================
# port_spread.tcl : srse_top port slack under each reference register
# ============================================================================

source flow/lib/stage.tcl

set handoff $::env(HANDOFF_DIR)
set corner  $::env(CORNER)
set corners $::env(CORNERS)
set nearest 10

suppress_message STA 1122
suppress_message STA 3793

# ----------------------------------------------------------------------------
# Read-back session
# ----------------------------------------------------------------------------

read_lefs $::env(TECH_LEF) [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [list $handoff/srse_tile.lef]]
# The hand-off constraints name the SS library of the input drivers, so a
# session of another corner must also read SS.
define_corners {*}$corners
foreach each $corners {
    foreach lib [concat $::env([string toupper $each]_LIBS) $::env(MACRO_LIBS) [list $handoff/srse_tile_$each.lib]] {
        read_liberty -corner $each $lib
    }
}
read_verilog $handoff/srse_top.v
link_design srse_top
foreach each $corners {
    read_spef -corner $each $handoff/srse_top_$each.spef
}

set sdc $handoff/srse_top_func.sdc
read_sdc $sdc

# ----------------------------------------------------------------------------
# Port budgets of the hand-off constraints
# ----------------------------------------------------------------------------

set file [open $sdc]
set budget_lines [dict create]
set picked [dict create]
foreach line [split [read $file] \n] {
    if {![regexp {^set_(input|output)_delay .*get_clocks \{(\S+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
            $line -> - clock pin port]} continue
    dict lappend budget_lines $clock $line
    dict set picked $clock $pin
    dict set port_clock $port $clock
}
close $file

# Replaces the reference pin of every budget of one clock. The budgets are
# removed first, so that none against the old pin stays beside the new one.
proc use_reference {clock pin} {
    global budget_lines picked
    set ports {}
    foreach line [dict get $budget_lines $clock] {
        regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port
        lappend ports $port
    }
    set ports [lsort -unique $ports]
    set inputs  [get_ports -quiet [lmap port $ports { if {[get_property [get_ports $port] direction] eq "input"} { set port } else continue }]]
    set outputs [get_ports -quiet [lmap port $ports { if {[get_property [get_ports $port] direction] eq "output"} { set port } else continue }]]
    if {[llength $inputs]} { unset_input_delay -clock [get_clocks $clock] $inputs }
    if {[llength $outputs]} { unset_output_delay -clock [get_clocks $clock] $outputs }
    set old [dict get $picked $clock]
    foreach line [dict get $budget_lines $clock] {
        eval [string map [list "\{$old\}" "\{$pin\}"] $line]
    }
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# Rising-edge registers of one clock, midway between early and late
# arrival, as {pin ps}. Blocks and clock gates are no sinks of the tree.
proc clock_arrivals {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text [list report_arrival -scene $::corner -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    if {![dict size $found]} {
        error "no clock arrival found for $clock: [string range $text 0 400]"
    }
    return $found
}

set references {}
foreach clock {core_clk apb_pclk} {
    set arrivals($clock) [clock_arrivals $clock]
    set mean($clock) [expr {[tcl::mathop::+ {*}[dict values $arrivals($clock)]] / [dict size $arrivals($clock)]}]
    set ranked [lsort -real -index 0 [lmap {pin time} $arrivals($clock) { list [expr {abs($time - $mean($clock))}] $pin }]]
    puts [format "arrivals %s %s: %d registers, mean %.3f ps" $corner $clock [dict size $arrivals($clock)] $mean($clock)]
    lappend references [list handoff $clock [dict get $picked $clock]]
    foreach entry [lrange $ranked 0 [expr {$nearest - 1}]] {
        lappend references [list nearest $clock [lindex $entry 1]]
    }
}
# other sessions' picks, as {label clock pin} triples
if {[info exists ::env(EXTRA_REFERENCES)]} {
    foreach {label clock pin} $::env(EXTRA_REFERENCES) {
        lappend references [list $label $clock $pin]
    }
}
lappend references [list "handoff again" core_clk [dict get $picked core_clk]] \
    [list "handoff again" apb_pclk [dict get $picked apb_pclk]]

# ----------------------------------------------------------------------------
# Port slack under each reference
# ----------------------------------------------------------------------------

# Worst slack at the corner of every path from an input or to an output
proc port_slack {port side} {
    set object [get_ports $port]
    set ends [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths -path_delay $side $ends $object -corner $::corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "INF" : [format %.2f $worst]}
}

set out [open $::env(SLACK_OUT) w]
puts $out "corner\tclock\tlabel\treference\tarrival_ps\tfrom_mean_ps\tport\tdirection\tsetup_ps\thold_ps"
foreach reference $references {
    lassign $reference label clock pin
    if {![llength [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]} {
        puts "reference $label $clock $pin: no such pin in the read-back"
        continue
    }
    set start [clock milliseconds]
    use_reference $clock $pin
    set arrival [expr {[dict exists $arrivals($clock) $pin] ? [dict get $arrivals($clock) $pin] : ""}]
    set from_mean [expr {$arrival eq "" ? "" : [format %.3f [expr {$arrival - $mean($clock)}]]}]
    set worst_setup {}
    set worst_hold {}
    dict for {port port_clock_name} $port_clock {
        if {$port_clock_name ne $clock} continue
        set setup [port_slack $port max]
        set hold  [port_slack $port min]
        puts $out [join [list $corner $clock $label $pin $arrival $from_mean $port \
            [get_property [get_ports $port] direction] $setup $hold] \t]
        if {$setup ne "INF" && (![llength $worst_setup] || $setup < [lindex $worst_setup 0])} { set worst_setup [list $setup $port] }
        if {$hold ne "INF" && (![llength $worst_hold] || $hold < [lindex $worst_hold 0])} { set worst_hold [list $hold $port] }
    }
    puts [format "reference %-14s %s %-60s from mean %8s  setup %s  hold %s  (%d ms)" $label $clock $pin $from_mean \
        $worst_setup $worst_hold [expr {[clock milliseconds] - $start}]]

    # full paths of the worst ports
    if {$label eq "handoff" || [info exists ::env(FULL_PATHS)]} {
        puts "full setup path, reference $pin"
        report_checks -corner $corner -path_delay max -through [get_ports [lindex $worst_setup 1]] -format full_clock_expanded -digits 2
        puts "full hold path, reference $pin"
        report_checks -corner $corner -path_delay min -through [get_ports [lindex $worst_hold 1]] -format full_clock_expanded -digits 2
    }
}
close $out
use_reference core_clk [dict get $picked core_clk]
use_reference apb_pclk [dict get $picked apb_pclk]
puts "port spread: done"
