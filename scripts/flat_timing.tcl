set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]
set label "flat $mode $corner"

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc readable {what path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "no $what at $path"
    }
    return $path
}

# Reads the SPEF header up to the name map: the design's name and the hierarchy divider.
proc spef_header {path} {
    set file [open $path]
    set header {}
    while {[gets $file line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*(DESIGN|DIVIDER)\s+"?([^"\s]*)"?\s*$} $line -> key value]} {
            dict set header $key $value
        }
    }
    close $file
    foreach key {DESIGN DIVIDER} {
        if {![dict exists $header $key]} {
            fail "$path has no *$key line"
        }
    }
    return $header
}

# Each interface is {name in|out ports ?modes?}. The modes are those in which
# the group must hold a timed path, by default every mode.
proc interface_groups {text} {
    if {[catch {llength $text}]} {
        fail "unparsed FLAT_INTERFACES: not a Tcl list"
    }
    foreach group $text {
        if {[catch {llength $group} size] || $size < 3 || $size > 4 || [lindex $group 1] ni {in out}} {
            fail "unparsed interface group {$group}: name, in or out, ports and optional modes"
        }
    }
    if {![llength $text]} {
        fail "FLAT_INTERFACES names no group"
    }
    return $text
}

# INPUTS
set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set instances [setting FLAT_INSTANCES]
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set clock_tree [expr {![info exists ::env(FLAT_CLOCK_TREE)] || $::env(FLAT_CLOCK_TREE) ne "0"}]
set unannotated_most [setting FLAT_UNANNOTATED]
set physical_cells [expr {[info exists ::env(FLAT_PHYSICAL_CELLS)] ? $::env(FLAT_PHYSICAL_CELLS) : ""}]
set libraries [setting FLAT_LIBS]
set top_netlist [readable netlist [setting FLAT_TOP_NETLIST]]
set block_netlist [readable netlist [setting FLAT_BLOCK_NETLIST]]
set sdc [readable SDC [setting FLAT_SDC]]
set spefs {}
if {!$no_spef} {
    dict set spefs "" [readable SPEF [setting FLAT_TOP_SPEF]]
    set block_spef [readable SPEF [setting FLAT_BLOCK_SPEF]]
    foreach instance $instances {
        dict set spefs $instance $block_spef
    }
}
set report_dir [setting FLAT_REPORTS]
file mkdir $report_dir
set interfaces [interface_groups [setting FLAT_INTERFACES]]
foreach library $libraries {
    readable Liberty $library
}

proc in_block {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return 1
        }
    }
    return 0
}

# PORT BUDGETS
# Sign-off reads each copy of the block as a macro, and the constraints procedure
# that places the port budgets at the mean clock arrival leaves macros out.
# Read flat, the copies' registers pull that mean earlier (on ecr_top by 19 ps
# at FF and 34 ps at SS), so the procedure's register list is narrowed to the
# top's own as soon as the SDC has sourced it.
set anchors {}

proc narrow_sinks {args} {
    if {[info commands ::clock_arrival::sinks] eq ""} return
    if {[string match *own_sinks* [info body ::clock_arrival::sinks]]} return
    catch {rename ::clock_arrival::every_sink {}}
    rename ::clock_arrival::sinks ::clock_arrival::every_sink
    proc ::clock_arrival::sinks {clock} {
        ::own_sinks $clock
    }
}

proc own_sinks {clock} {
    set own {}
    set left 0
    dict for {corner pins} [::clock_arrival::every_sink $clock] {
        dict for {pin latency} $pins {
            if {[in_block [get_full_name $pin]]} {
                incr left
            } else {
                dict set own $corner $pin $latency
            }
        }
    }
    set name [get_name [lindex [get_clocks $clock] 0]]
    if {$left && ![dict size $own]} {
        fail "every register of $name is inside $::block, so no port budget can be placed"
    }
    dict for {corner pins} $own {
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        dict set ::anchors $name [list $mean [dict size $pins] $left]
    }
    return $own
}

proc time_it {} {
    # LIBRARIES
    foreach library $::libraries {
        read_liberty $library
    }

    # DESIGN
    # Hierarchy is kept, so that each copy of the block takes its own parasitics by -path.
    read_verilog $::block_netlist
    read_verilog $::top_netlist
    link_design -hier $::top

    set masters {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            dict lappend masters hierarchy:[get_property $cell ref_name] [get_full_name $cell]
        } else {
            dict set masters [get_property $cell ref_name] 1
        }
    }
    set copies [expr {[dict exists $masters hierarchy:$::block] ? [dict get $masters hierarchy:$::block] : {}}]
    if {[lsort $copies] ne [lsort $::instances]} {
        fail "the netlist holds $::block as {$copies}, not as {$::instances}"
    }
    set boxes {}
    dict for {master found} $masters {
        if {[string match hierarchy:* $master]} continue
        if {[llength [get_lib_cells -quiet */$master]]} continue
        set physical 0
        foreach pattern $::physical_cells {
            if {[string match $pattern $master]} {
                set physical 1
            }
        }
        if {!$physical} {
            lappend boxes $master
        }
    }
    if {[llength $boxes]} {
        fail "[llength $boxes] masters are neither modules nor library cells: [lrange [lsort $boxes] 0 4]"
    }

    # PARASITICS
    read_parasitics

    # CONSTRAINTS
    # The SDC finds its budgets from the registers' clock arrival, so it is read once
    # the wires are known, and the parasitics are read again after its loads.
    set ::clock_tree_built $::clock_tree
    trace add execution source leave narrow_sinks
    uplevel #0 [list source $::sdc]
    trace remove execution source leave narrow_sinks
    if {[namespace exists ::clock_arrival] && [info commands ::clock_arrival::every_sink] eq ""} {
        fail "the clock arrival procedure of $::sdc has no register list to narrow to the top's own"
    }
    dict for {clock anchor} $::anchors {
        lassign $anchor mean own left
        puts [format "%s anchor %s: %.1f ps, the mean clock arrival over %d registers of the top, %d in %s left out" \
            $::label $clock $mean $own $left $::block]
    }
    if {![llength [all_clocks]]} {
        fail "$::sdc creates no clock"
    }
    foreach clock [all_clocks] {
        if {$::clock_tree && ![get_property $clock is_propagated]} {
            fail "clock [get_full_name $clock] is not propagated"
        }
    }
    typical_derates

    # The partition's own constraints leave its scan inputs untimed in mission
    # modes. Read flat, its scan inputs are module pins inside the path, so the
    # same exception is stated through them.
    if {$::mode in {func mbist}} {
        set scan_pins [get_pins -quiet u_part*/scan_in*]
        if {[llength $scan_pins]} {
            set_false_path -through $scan_pins
        }
    }
    read_parasitics
    check_annotation

    # SLACK
    set slack {}
    foreach side {max min} {
        set worst [worst_slack -$side]
        if {$worst > 1e20} {
            fail "no path is timed for [expr {$side eq "max" ? "setup" : "hold"}]"
        }
        dict set slack $side [list $worst [total_negative_slack -$side]]
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            > [file join $::report_dir $::mode.$::corner.$side.rpt]
    }

    setup_groups
    if {[info exists ::env(FLAT_PIN_SLACK)] && $::env(FLAT_PIN_SLACK) eq "1"} {
        pin_slack
    }
    return $slack
}

# HOLD AT THE BLOCK'S PINS
# With FLAT_PIN_SLACK=1, the worst hold slack of the paths through each pin of
# every copy of the block is written out, to hold the block's timing views to
# the flat netlists pin by pin.
proc pin_slack {} {
    set file [open [file join $::report_dir $::mode.$::corner.pins.tsv] w]
    set count 0
    foreach instance $::instances {
        foreach pin [get_pins -quiet $instance/*] {
            set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                fail "unparsed hold slack $slack through [get_full_name $pin]"
            }
            puts $file [format "%s\t%s\t%.2f\t%s\t%s" [get_full_name $pin] [get_property $pin direction] $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            incr count
        }
    }
    close $file
    if {!$count} {
        fail "no timed path through any pin of $::block"
    }
    if {[info exists ::env(FLAT_PIN_PATHS)]} {
        foreach name $::env(FLAT_PIN_PATHS) {
            report_checks -path_delay min -through [get_pins $name] -format full_clock_expanded -digits 1 \
                >> [file join $::report_dir $::mode.$::corner.pins.rpt]
        }
    }
    puts "$::label pins: hold through $count pins of $::block"
}

# SETUP BY PATH GROUP
# The worst setup slack of each group, unclipped. The pass rule stays on the
# whole design's slack, but a group without a timed path fails the session.
proc setup_groups {} {
    set top {}
    set blocks {}
    foreach cell [all_registers -edge_triggered] {
        set name [get_full_name $cell]
        set home ""
        foreach instance $::instances {
            if {[string match $instance/* $name]} {
                set home $instance
            }
        }
        if {$home eq ""} {
            lappend top $cell
        } else {
            dict lappend blocks $home $cell
        }
    }
    set copies [concat {*}[dict values $blocks]]
    set block_inputs {}
    foreach instance $::instances {
        foreach pin [get_pins -quiet $instance/*] {
            if {[get_property $pin direction] eq "input"} {
                lappend block_inputs $pin
            }
        }
    }

    # REGISTERS AND CROSSINGS
    report_group top [worst_setup -from $top -to $top]
    set worst {}
    dict for {instance cells} $blocks {
        set found [worst_setup -from $cells -to $cells]
        if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
            set worst $found
        }
    }
    report_group partition $worst
    report_group "top to partition" [worst_setup -from $top -to $copies]
    report_group "partition to top" [worst_setup -from $copies -to $top]
    report_group "partition to partition" [worst_setup -from $copies -through $block_inputs -to $copies]

    # PORTS
    set grouped {}
    foreach group $::interfaces {
        lassign $group name side patterns modes
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            fail "setup group $name matches no port of {$patterns}"
        }
        foreach port $ports {
            dict set grouped [get_full_name $port] 1
        }
        set found [worst_setup [expr {$side eq "in" ? "-from" : "-to"}] $ports]
        if {![llength $found] && [llength $modes] && $::mode ni $modes} {
            puts "$::label setup $name: no timed path in $::mode"
        } else {
            report_group $name $found
        }
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[dict exists $grouped [get_full_name $port]]} continue
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {[llength [worst_setup $side $port]]} {
            fail "port [get_full_name $port] has timed paths but is in no setup group"
        }
    }

    latch_group
}

# {slack startpoint endpoint} of the worst setup path that the options select, or nothing.
proc worst_setup {args} {
    foreach {option objects} $args {
        if {![llength $objects]} {
            return {}
        }
    }
    set worst {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

proc report_group {name worst} {
    if {![llength $worst]} {
        fail "no timed path in setup group $name"
    }
    lassign $worst slack from to
    if {![string is double -strict $slack]} {
        fail "unparsed slack $slack in setup group $name"
    }
    puts [format "%s setup %s: %+.1f ps, %s to %s" $::label $name $slack $from $to]
}

# LATCHES
# A latch that borrows reads 0 at its input. Without borrowing, its slack is
# the one against the opening edge. With it, the data may come later by what
# is left of the borrow limit, and no later than the paths leaving the latch
# allow. Paths from a latch into another latch count at that latch.
proc latch_group {} {
    set latches [all_registers -level_sensitive]
    set names {}
    foreach latch $latches {
        dict set names [get_full_name $latch] 1
    }
    set without {}
    set with {}
    set borrowing 0
    foreach latch $latches {
        set name [get_full_name $latch]
        with_output_to_variable text { report_checks -path_delay max -to $latch -format full -digits 3 }
        if {![regexp {Startpoint: } $text]} continue
        set figures {}
        foreach {key pattern} {
            slack {^\s*(-?[0-9.]+)\s+slack \(}
            limit {^max time borrow\s+(-?[0-9.]+)$}
            borrowed {^actual time borrow\s+(-?[0-9.]+)$}
        } {
            if {![regexp -line -- $pattern $text -> value] || ![string is double -strict $value]} {
                fail "unparsed $key in the setup report into latch $name"
            }
            dict set figures $key $value
        }
        set onward {1e30 ""}
        foreach end [find_timing_paths -path_delay max -from $latch -group_path_count 100 -endpoint_path_count 1] {
            set target [get_full_name [get_property $end endpoint]]
            if {[dict exists $names [string range $target 0 [expr {[string last / $target] - 1}]]]} continue
            if {[get_property $end slack] < [lindex $onward 0]} {
                set onward [list [get_property $end slack] " to $target"]
            }
        }
        dict with figures {
            set own_without [expr {$slack - $borrowed}]
            set own_with [list [expr {$own_without + $limit}] $name]
        }
        if {[lindex $onward 0] < [lindex $own_with 0]} {
            set own_with [list [lindex $onward 0] $name[lindex $onward 1]]
        }
        if {[dict get $figures borrowed] > 0} {
            incr borrowing
        }
        if {![llength $without] || $own_without < [lindex $without 0]} {
            set without [list $own_without [dict get $figures borrowed] $name]
        }
        if {![llength $with] || [lindex $own_with 0] < [lindex $with 0]} {
            set with $own_with
        }
    }
    if {![llength $without]} {
        fail "no timed path in setup group latch"
    }
    lassign $without slack borrowed name
    lassign $with margin where
    puts [format "%s setup latch: %+.1f ps without borrowing at %s (%.1f ps borrowed), %+.1f ps with it at %s, %d of %d latches borrow" \
        $::label $slack $name $borrowed $margin $where $borrowing [llength $latches]]
}

proc read_parasitics {} {
    dict for {instance path} $::spefs {
        set header [spef_header $path]
        set design [expr {$instance eq "" ? $::top : $::block}]
        if {[dict get $header DESIGN] ne $design} {
            fail "$path describes [dict get $header DESIGN], not $design"
        }
        if {[dict get $header DIVIDER] ne "/"} {
            fail "$path divides its hierarchy by [dict get $header DIVIDER], not /"
        }
        if {$instance eq ""} {
            read_spef $path
        } else {
            read_spef -path $instance $path
        }
    }
}

# The register file has a typical view only, so it takes the margin that the
# block's own constraints give it, which the top's do not repeat.
proc typical_derates {} {
    if {![info exists ::env(FLAT_TYPICAL_CELLS)] || [string trim $::env(FLAT_TYPICAL_CELLS)] eq ""} return
    lassign [setting FLAT_TYPICAL_DERATE] early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "FLAT_TYPICAL_DERATE is not an early and a late factor"
    }
    foreach master $::env(FLAT_TYPICAL_CELLS) {
        set cells [get_lib_cells -quiet */$master]
        if {![llength $cells]} {
            fail "no Liberty cell $master for its derate"
        }
        set_timing_derate -cell_delay -early $early $cells
        set_timing_derate -cell_delay -late $late $cells
    }
}

# A driver counts only where its net has loads: outputs left open carry no parasitics.
proc check_annotation {} {
    if {$::no_spef} return
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set heading ""
    set missing {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set heading $kind
        } elseif {$heading ne "" && [regexp {^ (\S+)$} $line -> pin]} {
            set found [get_pins -quiet $pin]
            if {![llength $found]} {
                set found [get_ports -quiet $pin]
            }
            if {[llength $found] != 1} {
                fail "no single pin $pin of the annotation report"
            }
            if {![llength [get_nets -quiet -of_objects $found]]} continue
            with_output_to_variable net { report_net $pin }
            if {![regexp {Number of loads: (\d+)} $net -> loads]} {
                fail "unparsed net report for $pin: [lindex [split $net "\n"] 0]"
            }
            if {$loads > 0} {
                lappend missing "$pin ($heading)"
            }
        } else {
            fail "unparsed annotation line: $line"
        }
    }
    if {[llength $missing] > $::unannotated_most} {
        fail "[llength $missing] loaded nets lack parasitics (at most $::unannotated_most): [lrange $missing 0 4]"
    }
    set ::unannotated [llength $missing]
}

# RESULT
set unannotated 0
if {[catch { time_it } slack]} {
    puts stderr $::errorInfo
    fail "stopped: [lindex [split $slack "\n"] 0]"
}
lassign [dict get $slack max] setup_worst setup_total
lassign [dict get $slack min] hold_worst hold_total
set verdict [expr {$setup_worst < 0 || $hold_worst < 0 ? "FAIL" : "PASS"}]
set caveats {}
if {$no_spef} {
    lappend caveats "ideal wires"
} elseif {$unannotated} {
    lappend caveats "$unannotated nets unannotated"
}
if {!$clock_tree} {
    lappend caveats "ideal clocks"
}
set note [expr {$no_spef || !$clock_tree ? ", not signoff" : ""}]
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps%s%s: %s" $label \
    $setup_worst $setup_total $hold_worst $hold_total \
    [expr {[llength $caveats] ? " ([join $caveats {, }])" : ""}] $note $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
