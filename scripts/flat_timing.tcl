# Flat timing across the hierarchy

# Read a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set run_label "$corner $mode"
set development [setting FLAT_DEVELOPMENT]
set ideal_clock [expr {[setting FLAT_IDEAL_CLOCK 0] eq "1"}]
set report_path [setting FLAT_REPORT]
set report {}
set results {}
set failures 0

# Collect the report and print progress and results
proc line {{text ""}} {
    lappend ::report $text
}

proc progress {text} {
    puts "flat_timing: $::run_label: $text"
    flush stdout
}

proc result {item passed {detail ""}} {
    set text "flat_timing: $::run_label: $item: [expr {$passed ? "PASS" : "FAIL"}]"
    if {$detail ne ""} {
        append text " ($detail)"
    }
    if {!$passed} {
        incr ::failures
    }
    lappend ::results $text
    puts $text
    flush stdout
}

proc write_report {} {
    if {$::report_path eq ""} {
        return
    }
    file mkdir [file dirname $::report_path]
    set channel [open $::report_path w]
    puts $channel [join $::report \n]
    puts $channel ""
    puts $channel "Results"
    puts $channel ""
    puts $channel [join $::results \n]
    close $channel
}

proc stop {item detail} {
    result $item 0 $detail
    write_report
    puts "flat_timing: $::run_label: FAIL"
    exit 1
}

proc ps {value} {
    format %.1f $value
}

# Check the settings and input files
if {$corner ni {slow fast}} {
    set run_label "? $mode"
    stop settings "FLAT_CORNER must be slow or fast"
}
if {$mode ni {func shift}} {
    set run_label "$corner ?"
    stop settings "FLAT_MODE must be func or shift"
}
set libraries [setting FLAT_LIBS]
set carrier_netlist [setting FLAT_CARRIER_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set carrier_spefs [setting FLAT_CARRIER_SPEFS]
set sdc_file [setting FLAT_SDC]
set budget_file [setting FLAT_BUDGETS]
set instances [setting FLAT_INSTANCES "u_carrier0 u_carrier1 u_carrier2 u_carrier3"]
set setup_uncertainty [setting FLAT_SETUP_UNCERTAINTY]
set hold_uncertainty [setting FLAT_HOLD_UNCERTAINTY]
set skew_window [setting FLAT_SKEW_WINDOW]

set unset {}
foreach name {FLAT_LIBS FLAT_CARRIER_NETLIST FLAT_TOP_NETLIST FLAT_SDC FLAT_BUDGETS
              FLAT_SETUP_UNCERTAINTY FLAT_HOLD_UNCERTAINTY FLAT_SKEW_WINDOW} {
    if {[setting $name] eq ""} {
        lappend unset $name
    }
}
set with_parasitics [expr {$top_spef ne "" || $carrier_spefs ne ""}]
if {$development eq "" || $with_parasitics} {
    foreach name {FLAT_TOP_SPEF FLAT_CARRIER_SPEFS} {
        if {[setting $name] eq ""} {
            lappend unset $name
        }
    }
}
if {[llength $unset]} {
    stop inputs "not set: [join $unset {, }]"
}
if {$ideal_clock && $development eq ""} {
    stop settings "FLAT_IDEAL_CLOCK is for development runs only"
}

# One partition SPEF serves every copy, or each copy names its own
if {$with_parasitics && [llength $carrier_spefs] == 1} {
    set carrier_spefs [lrepeat [llength $instances] $carrier_spefs]
}
if {$with_parasitics && [llength $carrier_spefs] != [llength $instances]} {
    stop inputs "FLAT_CARRIER_SPEFS names [llength $carrier_spefs] files for [llength $instances] instances"
}

set missing {}
foreach file [concat $libraries [list $carrier_netlist $top_netlist $sdc_file $budget_file] \
                  [expr {$with_parasitics ? [concat [list $top_spef] $carrier_spefs] : {}}]] {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    stop inputs "missing or empty: [join [lsort -unique $missing] {, }]"
}
result inputs 1 "[llength $libraries] Liberty files, 2 netlists, [expr {$with_parasitics ? "[llength [lsort -unique [concat [list $top_spef] $carrier_spefs]]] SPEF files" : "no parasitics"}]"

# Read the port budgets
# In shift mode every port takes the shift budget, or its own entry in
# shift_port_budget, as the partition's own constraints do when carrier_mode
# is shift.
namespace eval budgets {}
namespace eval budgets [list source $budget_file]
set tables [expr {$mode eq "shift" ? {input_budget output_budget shift_budget} : {input_budget output_budget}}]
foreach table $tables {
    if {![info exists ::budgets::$table]} {
        stop budgets "$budget_file sets no $table"
    }
}
set input_budget $::budgets::input_budget
set output_budget $::budgets::output_budget
if {$mode eq "shift"} {
    set shift_budget $::budgets::shift_budget
    set port_budget_table [expr {[info exists ::budgets::shift_port_budget] ? $::budgets::shift_port_budget : {}}]
    set input_budget [dict map {pattern limits} $input_budget {
        expr {[dict exists $port_budget_table $pattern] ? [dict get $port_budget_table $pattern] : $shift_budget}}]
    set output_budget [dict map {pattern limits} $output_budget {
        expr {[dict exists $port_budget_table $pattern] ? [dict get $port_budget_table $pattern] : $shift_budget}}]
}

set mode_name [dict get {func function shift "scan shift"} $mode]
line "Flat timing of llr_top, $corner corner, $mode_name mode"
line ""
if {$development ne ""} {
    line "DEVELOPMENT RUN ($development)."
    line "These figures are no sign-off result."
    line ""
}
if {$ideal_clock} {
    line "The clock is ideal."
    line ""
}
if {!$with_parasitics} {
    line "No parasitics were read."
    line ""
}
line "Both levels' netlists are linked into one design with llr_top on top."
if {$with_parasitics} {
    line "Every partition instance reads the partition's SPEF under its own path."
}
line "Times are in ps. A boundary path starts in a partition instance and ends"
line "outside it, or the reverse. The budget columns measure each boundary path"
line "at its crossing pin, which is the first partition cell pin on an input and"
line "the partition's driving pin on an output, so the crossing wire counts on the"
line "top side. Arrival a and required time r at that pin are counted from the"
line "mean clock arrival at the instance's own registers. The split point s is"
line "where the partition's constraints put the boundary: the input budget B for"
line "an input, and the period less the setup uncertainty and B for an output"
line "(setup), or the minimum budget for an input and the hold uncertainty less"
line "the minimum budget for an output (hold). For setup, the launching side must"
line "reach the pin by s and the capturing side must not need it before s. The"
line "top share is a on an input and T - U - r on an output, against B. The"
line "partition share is the other part, against T - U - B. For hold, the"
line "launching side must not arrive before s and the capturing side must not"
line "hold the pin past s. Clock arrivals are taken midway between the early and"
line "late arrival at each register's clock pin."
if {$mode eq "shift"} {
    line ""
    line "In scan shift mode every partition port takes the shift budget of the"
    line "budget file, {[lindex $shift_budget 0] [lindex $shift_budget 1]} as {min max}, or its own entry"
    line "in shift_port_budget."
}
line ""
line "Inputs"
line ""
line "  Liberty            [lindex $libraries 0]"
foreach library [lrange $libraries 1 end] {
    line "                     $library"
}
line "  Partition netlist  $carrier_netlist"
line "  Top netlist        $top_netlist"
if {$with_parasitics} {
    line "  Top SPEF           $top_spef"
    foreach instance $instances spef $carrier_spefs {
        line "  SPEF [format %-14s $instance] $spef"
    }
} else {
    line "  SPEF               none"
}
line "  Mode               $mode"
line "  SDC                $sdc_file"
line "  Budgets            $budget_file[expr {$mode eq "shift" ? " (shift_budget)" : ""}]"
line ""

# Read the cell views
progress "reading [llength $libraries] Liberty files"
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        stop liberty "$library: $message"
    }
}

# Link both levels
progress "linking $top_netlist over $carrier_netlist"
if {[catch {
    read_verilog $carrier_netlist
    read_verilog $top_netlist
    link_design llr_top
} message]} {
    stop link $message
}

# Count cells without a timing view
# sta links an unknown cell as a black box with only a warning.
set leaves [sta::network_leaf_instances]
set black_boxes {}
foreach leaf $leaves {
    if {[$leaf liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $leaf]
    }
}
if {[llength $black_boxes]} {
    stop link "[llength $black_boxes] cells have no timing view, first [lindex $black_boxes 0]"
}

# Name the level that a cell or pin belongs to
proc scope_of {name} {
    foreach instance $::instances {
        if {[string first "$instance/" $name] == 0} {
            return $instance
        }
    }
    return top
}

# Check the partition instances and count cells
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "llr_carrier" || [$cell is_leaf]} {
        stop link "$instance is not an llr_carrier module instance in llr_top"
    }
}
set cell_count [dict create top 0]
foreach leaf $leaves {
    dict incr cell_count [scope_of [get_full_name $leaf]]
}
result link 1 "[llength $leaves] cells with timing views"
line "Cells"
line ""
dict for {scope count} $cell_count {
    line "  [format %-12s $scope] [format %7d $count]"
}
line ""

# Read the parasitics
# Read them once, ahead of the SDC, so that at_mean_arrival measures the tree
# with its wires. A second read_spef with no timing update in between left the
# partition paths 200 ps slow in OpenSTA 3.1.
if {$with_parasitics} {
    progress "reading SPEF of the top and of [llength $instances] partition instances"
    if {[catch {read_spef $top_spef} message] || $message == 0} {
        stop parasitics "$top_spef could not be read: $message"
    }
    foreach instance $instances spef $carrier_spefs {
        if {[catch {read_spef -path $instance $spef} message] || $message == 0} {
            stop parasitics "$spef could not be read for $instance: $message"
        }
    }
}

# Read the constraints of the mode
# A built tree makes the SDC count port budgets from the mean clock arrival.
if {!$ideal_clock} {
    set ::clock_tree_built 1
}
progress "reading $sdc_file"
source $sdc_file
if {!$ideal_clock} {
    set_propagated_clock [all_clocks]
}

# Derate the partitions' window memories
# The partition's own constraints add 10% to fakeram_256x64, which has only a
# typical view. The top's SDC can't name it, because sign-off times the top
# against the partition's abstract.
set window_memories [get_lib_cells -quiet */fakeram_256x64]
if {[llength $window_memories]} {
    set_timing_derate -cell_delay -early 0.90 $window_memories
    set_timing_derate -cell_delay -late 1.10 $window_memories
    set_timing_derate -cell_check -late 1.10 $window_memories
}

set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    stop constraints "the SDC creates no clock clk"
}
set period [get_property $clock period]

# Check that the SDC sets the mode
# Function mode holds scan_en and test_mode at 0. Scan shift holds test_mode
# at 1 and leaves scan_en free, so that the scan enable tree is timed.
set expected [dict get {func {scan_en 0 test_mode 0} shift {scan_en X test_mode 1}} $mode]
set wrong {}
foreach {port want} $expected {
    set pin [sta::find_pin $port]
    set value [expr {$pin eq "NULL" ? "not a port" : [sta::pin_sim_logic_value $pin]}]
    if {$value ne $want} {
        lappend wrong "$port $value where $want is needed"
    }
}
if {[llength $wrong]} {
    stop mode "[join $wrong {, }] under $sdc_file in $mode mode (X: free)"
}
result mode 1 "[join [lmap {port want} $expected {string cat $port " " $want}] {, }] (X: free), period [ps $period]"

# Check the annotation
# A driver without parasitics counts only if its net has a load, because the
# unused bits of the east stream and the banks drive nothing.
if {$with_parasitics} {
    progress "checking parasitic annotation"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated [dict create]
    set floating {}
    set section ""
    foreach text [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $text -> partial]} {
            set section [expr {$partial eq "" ? "unannotated" : "partial"}]
            continue
        }
        set name [string trim $text]
        if {$name eq "" || $section eq ""} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [lindex [get_ports -quiet $name] 0]
        }
        set loads 0
        if {$pin ne "" && $pin ne "NULL"} {
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
                    incr loads
                }
                if {$other ne $pin && [$other is_top_level_port] && [get_property $other direction] eq "output"} {
                    incr loads
                }
            }
            $connected finish
        } else {
            set loads 1
        }
        if {$loads == 0 && $section eq "unannotated"} {
            lappend floating $name
        } else {
            dict lappend unannotated [scope_of $name] "$name ($section)"
        }
    }
    line "Parasitics"
    line ""
    line "  Drivers without parasitics and without loads: [llength $floating]"
    foreach name [lrange $floating 0 4] {
        line "    $name"
    }
    foreach scope [concat top $instances] {
        set names [expr {[dict exists $unannotated $scope] ? [dict get $unannotated $scope] : {}}]
        line "  [format %-12s $scope] drivers with loads but without parasitics: [llength $names]"
        foreach name [lrange $names 0 9] {
            line "    $name"
        }
        result "parasitics $scope" [expr {[llength $names] == 0}] "[llength $names] loaded drivers unannotated"
    }
    line ""
}

# Measure clock arrival at every register
# An ideal clock reaches every register at 0, while sta still carries the
# unbuffered net's delay in the clock pin's arrival.
progress "measuring clock arrival at the registers"
sta::worst_slack_cmd max
set propagated [$clock is_propagated]
set latency [dict create]
set by_scope [dict create]
set unclocked [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        dict lappend unclocked [scope_of $name] $name
        continue
    }
    set time 0.0
    if {$propagated} {
        set time [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2.0}]]
    }
    dict set latency $name $time
    dict lappend by_scope [scope_of $name] $time
}
set all_times [dict values $latency]
set flat_mean [expr {[llength $all_times] ? [tcl::mathop::+ {*}$all_times] / [llength $all_times] : 0.0}]
line "Clock arrival at registers, midway between early and late"
line ""
line "  Scope        Registers  Unclocked    Mean     Min     Max"
foreach scope [concat top $instances] {
    set times [expr {[dict exists $by_scope $scope] ? [dict get $by_scope $scope] : {}}]
    set lost [expr {[dict exists $unclocked $scope] ? [dict get $unclocked $scope] : {}}]
    set mean($scope) 0.0
    if {[llength $times]} {
        set mean($scope) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        line [format "  %-12s %9d %10d %7.1f %7.1f %7.1f" $scope [llength $times] [llength $lost] $mean($scope) \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
        line [format "  %-12s %9d %10d" $scope 0 [llength $lost]]
    }
    result "clock $scope" [expr {[llength $lost] == 0}] \
        [expr {[llength $lost] ? "[llength $lost] registers get no clock, first [lindex $lost 0]" : "[llength $times] registers clocked"}]
}
line [format "  %-12s %9d %10s %7.1f" all [llength $all_times] "" $flat_mean]
line ""

# Collect the cells and the boundary pins of each level
set top_cells {}
foreach cell [get_cells *] {
    if {[get_full_name $cell] ni $instances} {
        lappend top_cells $cell
    }
}
set top_from [concat $top_cells [all_inputs -no_clocks]]
set top_to [concat $top_cells [all_outputs]]

set pattern_order [concat [dict keys $input_budget] [dict keys $output_budget]]
set unbudgeted {}
foreach instance $instances {
    set ports_of_pattern($instance) [dict create]
    set cells($instance) [get_cells $instance/*]
    set boundary($instance,input) {}
    set boundary($instance,output) {}
    foreach pin [get_pins $instance/*] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set constant 0
        set clock_pin 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {![$other is_leaf] || [scope_of [get_full_name $other]] ne $instance} {
                continue
            }
            if {[sta::is_clock $other]} {
                set clock_pin 1
            }
            if {[sta::pin_sim_logic_value $other] in {0 1}} {
                set constant 1
            }
        }
        $connected finish
        if {$clock_pin} {
            continue
        }
        set table [expr {$direction eq "input" ? $input_budget : $output_budget}]
        set budget {}
        foreach {pattern limits} $table {
            if {[string match $pattern $port]} {
                set budget [list $pattern {*}$limits]
                break
            }
        }
        if {![llength $budget]} {
            lappend unbudgeted "$instance/$port"
            continue
        }
        lappend boundary($instance,$direction) $pin
        set port_budget($instance,$port) $budget
        set port_constant($instance,$port) $constant
        dict lappend ports_of_pattern($instance) [lindex $budget 0] $port
        set pattern_direction([lindex $budget 0]) $direction
    }
}
result "port budgets" [expr {[llength $unbudgeted] == 0}] \
    [expr {[llength $unbudgeted] ? "no budget for [join [lsort [lrange $unbudgeted 0 9]] {, }]" : "every boundary pin has one"}]

# Name the register or port at a path end
proc owner {pin} {
    set instance [$pin instance]
    if {$instance eq "NULL" || [$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name $instance]
}

# Find the worst paths of a query, worst first
# Each entry keeps the names, because sta frees the path ends at its next query.
proc worst_paths {type count per_endpoint args} {
    set found {}
    foreach end [find_timing_paths -path_delay $type -group_path_count $count \
                     -endpoint_path_count $per_endpoint {*}$args] {
        lappend found [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]] $end]
    }
    return [lsort -real -index 0 $found]
}

# List paths in short form
proc short_form {entries} {
    set lines {}
    foreach entry $entries {
        lassign $entry slack start end
        lappend lines [format "    %9s  %s -> %s" [ps $slack] $start $end]
    }
    return $lines
}

# Measure boundary paths at their crossing pin
# Call it before the next path query, because that frees the path ends.
proc crossing_records {type instance direction entries} {
    global port_budget mean
    set found {}
    foreach entry $entries {
        lassign $entry slack - - end
        set crossing_point ""
        foreach point [get_property $end points] {
            if {[scope_of [get_full_name [get_property $point pin]]] eq $instance} {
                set crossing_point $point
                if {$direction eq "input"} {
                    break
                }
            }
        }
        if {$crossing_point eq ""} {
            continue
        }
        set pin [get_property $crossing_point pin]
        set port [string range [get_full_name [$pin net]] [string length "$instance/"] end]
        if {![info exists port_budget($instance,$port)]} {
            continue
        }
        set arrival [expr {[get_property $crossing_point arrival] - $mean($instance)}]
        set required [expr {$type eq "max" ? $arrival + $slack : $arrival - $slack}]
        set launch [owner [get_property $end startpoint]]
        set capture [owner [get_property $end endpoint]]
        lappend found [list $type $instance $direction $port $arrival $required $slack $launch $capture]
    }
    return $found
}

# Time every group at both path types
set records {}
foreach type {max min} {
    set check [dict get {max setup min hold} $type]
    set groups {}

    foreach instance $instances {
        progress "$check paths inside $instance"
        lappend groups $instance [lrange [worst_paths $type 10 1 -from $cells($instance) -to $cells($instance)] 0 9]
    }

    progress "$check paths inside the top"
    lappend groups top [lrange [worst_paths $type 10 1 -from $top_from -to $top_to] 0 9]

    foreach instance $instances {
        progress "$check paths across the boundary of $instance"
        set crossing {}
        foreach direction {input output} {
            if {![llength $boundary($instance,$direction)]} {
                continue
            }
            set entries [worst_paths $type 100000 4 -through $boundary($instance,$direction)]
            set found [crossing_records $type $instance $direction $entries]

            # Time each port that the worst paths left out
            # An endpoint keeps only its four worst paths, and in scan shift the
            # paths from rst_n take all four at port registers with a synchronous reset.
            set timed_here [lsort -unique [lmap record $found {lindex $record 3}]]
            foreach pin $boundary($instance,$direction) {
                set port [get_property $pin lib_pin_name]
                if {$port ni $timed_here && !$port_constant($instance,$port)} {
                    set extra [worst_paths $type 1 1 -through $pin]
                    lappend entries {*}$extra
                    lappend found {*}[crossing_records $type $instance $direction $extra]
                }
            }

            foreach entry $entries {
                lappend crossing [lrange $entry 0 2]
            }
            lappend records {*}$found
        }
        set unique {}
        set seen [dict create]
        foreach entry [lsort -real -index 0 $crossing] {
            set key [lrange $entry 1 2]
            if {![dict exists $seen $key]} {
                dict set seen $key 1
                lappend unique $entry
            }
        }
        lappend groups "$instance boundary" [lrange $unique 0 9]
    }

    set overall [sta::time_sta_ui [sta::worst_slack_cmd $type]]
    line "[string totitle $check] slack by group"
    line ""
    line "  Group                    Worst"
    dict for {group entries} $groups {
        if {[llength $entries]} {
            set worst [lindex $entries 0 0]
            line [format "  %-22s %9s" $group [ps $worst]]
            result "$check $group" [expr {$worst >= 0}] "worst [ps $worst] ps"
        } else {
            line [format "  %-22s %9s" $group "no paths"]
            result "$check $group" 0 "no timed path"
        }
    }
    line [format "  %-22s %9s" all [ps $overall]]
    result "$check all" [expr {$overall >= 0}] "worst [ps $overall] ps"
    line ""
    line "Ten worst $check paths of each group"
    dict for {group entries} $groups {
        line ""
        line "  $group"
        foreach text [short_form $entries] {
            line $text
        }
    }
    line ""
}

# Compare each boundary with the partition budgets
set timed_ports [dict create]
foreach record $records {
    lassign $record type instance direction port arrival required slack launch capture
    lassign $port_budget($instance,$port) pattern minimum maximum
    if {$type eq "max"} {
        set split [expr {$direction eq "input" ? $maximum : $period - $setup_uncertainty - $maximum}]
        set launch_margin [expr {$split - $arrival}]
        set capture_margin [expr {$required - $split}]
    } else {
        set split [expr {$direction eq "input" ? $minimum : $hold_uncertainty - $minimum}]
        set launch_margin [expr {$arrival - $split}]
        set capture_margin [expr {$split - $required}]
    }
    if {$direction eq "input"} {
        set top_margin $launch_margin
        set partition_margin $capture_margin
    } else {
        set top_margin $capture_margin
        set partition_margin $launch_margin
    }
    set key $type,$instance,$pattern
    dict lappend timed_ports $key $port
    if {![info exists worst_top($key)] || $top_margin < $worst_top($key)} {
        set worst_top($key) $top_margin
    }
    if {![info exists worst_partition($key)] || $partition_margin < $worst_partition($key)} {
        set worst_partition($key) $partition_margin
    }
}

foreach type {max min} {
    set check [dict get {max setup min hold} $type]
    line "Partition budgets, $check"
    line ""
    if {$type eq "max"} {
        line "  Instance     Ports        Dir     Pins Timed  Budget  Top share  Partition share  Limit"
    } else {
        line "  Instance     Ports        Dir     Pins Timed  Minimum  Top margin  Partition margin"
    }
    foreach instance $instances {
        foreach pattern $pattern_order {
            if {![dict exists $ports_of_pattern($instance) $pattern]} {
                continue
            }
            set ports [dict get $ports_of_pattern($instance) $pattern]
            set direction $pattern_direction($pattern)
            lassign $port_budget($instance,[lindex $ports 0]) - minimum maximum
            set key $type,$instance,$pattern
            set timed [expr {[dict exists $timed_ports $key] ? [lsort -unique [dict get $timed_ports $key]] : {}}]
            set untimed {}
            set constants 0
            foreach port $ports {
                if {$port in $timed} {
                    continue
                }
                if {$port_constant($instance,$port)} {
                    incr constants
                } else {
                    lappend untimed $port
                }
            }
            set label [format "  %-12s %-12s %-6s %5d %5d" $instance $pattern $direction [llength $ports] [llength $timed]]
            if {![llength $timed]} {
                line "$label  [expr {$constants == [llength $ports] ? "constant in this mode" : "no timed path"}]"
            } elseif {$type eq "max"} {
                set limit [expr {$period - $setup_uncertainty - $maximum}]
                set top_share [expr {$maximum - $worst_top($key)}]
                set partition_share [expr {$limit - $worst_partition($key)}]
                line "$label [format %7s [ps $maximum]] [format %10s [ps $top_share]] [format %16s [ps $partition_share]] [format %6s [ps $limit]]"
                result "budget $check $instance $pattern" [expr {$worst_top($key) >= 0 && $worst_partition($key) >= 0}] \
                    "top [ps $top_share] of [ps $maximum], partition [ps $partition_share] of [ps $limit]"
            } else {
                line "$label [format %8s [ps $minimum]] [format %11s [ps $worst_top($key)]] [format %17s [ps $worst_partition($key)]]"
                result "budget $check $instance $pattern" [expr {$worst_top($key) >= 0 && $worst_partition($key) >= 0}] \
                    "top margin [ps $worst_top($key)], partition margin [ps $worst_partition($key)]"
            }
            if {[llength $untimed]} {
                result "budget $check $instance $pattern" 0 "no timed path through [join [lrange $untimed 0 4] {, }]"
            }
        }
    }
    line ""
}

# Measure the skew between boundary registers
set pairs [dict create]
foreach record $records {
    lassign $record type instance direction port arrival required slack launch capture
    if {[dict exists $latency $launch] && [dict exists $latency $capture]} {
        dict set pairs $instance "$launch $capture" [list $launch $capture]
    }
}

line "Boundary register skew"
line ""
if {!$propagated} {
    line "  Not measured, because the clock is ideal."
    result skew 0 "not measured with an ideal clock"
} else {
    line "  Skew is the capturing register's clock arrival less the launching one's."
    line "  Offset is a register's arrival less the mean over all registers ([ps $flat_mean])."
    line ""
    line "  Instance      Pairs  Worst skew  Worst offset  Pair with the worst skew"
    set overall_skew 0
    set overall_offset 0
    set skew_passed 1
    foreach instance $instances {
        if {![dict exists $pairs $instance]} {
            line [format "  %-12s %6d" $instance 0]
            result "skew $instance" 0 "no boundary register pair found"
            set skew_passed 0
            continue
        }
        set worst_skew 0
        set worst_pair ""
        set worst_offset 0
        set beyond [dict create]
        dict for {key pair} [dict get $pairs $instance] {
            lassign $pair launch capture
            set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
            if {$worst_pair eq "" || abs($skew) > abs($worst_skew)} {
                set worst_skew $skew
                set worst_pair "$launch -> $capture"
            }
            foreach register $pair {
                set offset [expr {[dict get $latency $register] - $flat_mean}]
                if {abs($offset) > abs($worst_offset)} {
                    set worst_offset $offset
                }
                if {abs($offset) > $skew_window} {
                    dict set beyond $register $offset
                }
            }
        }
        line [format "  %-12s %6d %11s %13s  %s" $instance [dict size [dict get $pairs $instance]] \
            [ps $worst_skew] [ps $worst_offset] $worst_pair]
        set farthest [lsort -stride 2 -index 1 -real -decreasing [dict map {name value} $beyond {expr {abs($value)}}]]
        foreach {register distance} [lrange $farthest 0 9] {
            line [format "      beyond the window: %s (%s)" $register [ps [dict get $beyond $register]]]
        }
        if {abs($worst_skew) > abs($overall_skew)} {
            set overall_skew $worst_skew
        }
        if {abs($worst_offset) > abs($overall_offset)} {
            set overall_offset $worst_offset
        }
        if {[dict size $beyond]} {
            set skew_passed 0
        }
        result "skew $instance" [expr {[dict size $beyond] == 0}] \
            "worst skew [ps $worst_skew], worst offset [ps $worst_offset], [dict size $beyond] boundary registers beyond [ps $skew_window] of the mean"
    }
    line [format "  %-12s %6s %11s %13s" all "" [ps $overall_skew] [ps $overall_offset]]
    result "skew all" $skew_passed "worst skew [ps $overall_skew], worst offset [ps $overall_offset]"
}
line ""

# Give the verdict
write_report
if {$development ne ""} {
    puts "flat_timing: $run_label: DEVELOPMENT RUN, no sign-off result, $failures items failed"
} elseif {$failures} {
    puts "flat_timing: $run_label: FAIL, $failures items failed, see $report_path"
} else {
    puts "flat_timing: $run_label: PASS"
}
exit [expr {$failures > 0}]
