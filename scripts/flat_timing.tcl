# ============================================================================
# flat_timing.tcl : flat timing of the top and its eight partitions
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

set failures {}
set parasitics none
set clocks     ideal

proc report_line {name passed figure} {
  puts [format "%-5s %-40s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} { lappend ::failures $name }
}

proc note {name figure} {
  puts [format "%-5s %-40s %s" NOTE $name $figure]
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set scope [expr {$::parasitics eq "complete" && $::clocks eq "propagated" ? "" :
    ", not sign-off (parasitics $::parasitics, clocks $::clocks)"}]
  puts "$verdict  [llength $::failures] of the checks failed$scope"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} {
    report_line "inputs read" 0 "$name is not set"
    finish
  }
  return $default
}

set corner          [setting FLAT_CORNER]
set mode            [setting FLAT_MODE]
set top_netlist     [setting FLAT_TOP_NETLIST]
set carrier_netlist [setting FLAT_CARRIER_NETLIST]
set reports         [setting FLAT_REPORTS]
set platform        [setting FLAT_PLATFORM /opt/orfs/flow/platforms/asap7]
set top_spef        [setting FLAT_TOP_SPEF none]
set carrier_spef    [setting FLAT_CARRIER_SPEF none]
set boundary_spef   [setting FLAT_BOUNDARY_SPEF none]
set clocks          [setting FLAT_CLOCKS propagated]
set signoff         [setting FLAT_SIGNOFF 0]
set path_count      [setting FLAT_PATHS 10]

# Margins of the carrier budgets, in ps
set setup_uncertainty 40.0
set hold_uncertainty  10.0
set clock_offset_max  20.0

# Partition port budgets in ps, by port group and mode
set budgets {
  meas_*       {func 870 shift 5000}
  tap_*        {func 870 shift 5000}
  mom_*        {func 800 shift 5000}
  sts_*        {func 800 shift 5000}
  model_*      {func 800 shift 5000}
  cfg_*        {func 800 shift 5000}
  rst_n        {func 800 shift 5000}
  carrier_id*  {func 800 shift 5000}
  test_mode    {func 800 shift 5000}
  scan_en      {func 800 shift 5000}
  scan_in*     {func 800 shift 5000}
  scan_out*    {func 800 shift 5000}
}

# Earliest input arrival in ps that a group's minimum delay allows, 0 where
# not listed
set early_budgets {
  meas_*       {func -40 shift 0}
}

# Groups that carry data in the mode. The others may be held by case
# analysis or tied at the top.
set timed_groups [dict create \
  func  {meas_* tap_* mom_* sts_* model_* cfg_*} \
  shift {scan_in* scan_out*}]

if {$corner ni {ss ff} || $mode ni {func shift} || $clocks ni {propagated ideal}} {
  report_line "inputs read" 0 "corner $corner, mode $mode or clocks $clocks unknown"
  finish
}
file mkdir $reports

# ============================================================================
# Libraries and netlists
# ============================================================================

set grade [string toupper $corner]
set liberty_files {}
foreach flavor {LVT SLVT} {
  lappend liberty_files {*}[lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${grade}_nldm_2*.lib*]]
}
lappend liberty_files {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${grade}_nldm_2*.lib*]
lappend liberty_files $platform/lib/NLDM/fakeregfile_128x64.lib

foreach file [concat $liberty_files [list $top_netlist $carrier_netlist]] {
  if {![file readable $file]} {
    report_line "inputs read" 0 "cannot read $file"
    finish
  }
}
if {[llength $liberty_files] != 12} {
  report_line "inputs read" 0 "[llength $liberty_files] Liberty files found for $grade, 12 expected"
  finish
}

foreach file $liberty_files { read_liberty $file }
read_verilog $carrier_netlist
read_verilog $top_netlist
if {[catch {link_design kangri_srt}] || ![llength [get_cells -quiet *]]} {
  report_line "inputs read" 0 "kangri_srt does not link"
  finish
}

set partitions {}
foreach cell [get_cells -quiet -filter "ref_name == srt_carrier" *] { lappend partitions [get_full_name $cell] }
set partitions [lsort $partitions]
report_line "partitions" [expr {[llength $partitions] == 8}] \
  "[llength $partitions] instances of srt_carrier: [join $partitions { }]"
if {[llength $partitions] != 8} { finish }

# ============================================================================
# Parasitics and constraints
# ============================================================================

set spef_given [expr {($top_spef ne "none") + ($carrier_spef ne "none")}]
if {$spef_given == 2 && $boundary_spef ne "none"} {
  set parasitics complete
} elseif {$spef_given >= 1} {
  set parasitics partial
}
foreach file [list $top_spef $carrier_spef $boundary_spef] {
  if {$file ne "none" && ![file readable $file]} {
    report_line "inputs read" 0 "cannot read $file"
    finish
  }
}
if {$top_spef ne "none"} { read_spef $top_spef }
if {$carrier_spef ne "none"} {
  foreach instance $partitions { read_spef -path $instance $carrier_spef }
}

set propagated [expr {$clocks eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc constraints/kangri_srt_$mode.sdc
if {$propagated} { set_propagated_clock [all_clocks] }

# The SDC's set_load is timed right only once a SPEF is read after it, so
# the top's is read again. All the loads are on top nets.
if {$top_spef ne "none"} { read_spef $top_spef }

# Each net across a partition's edge holds one network, that of the SPEF
# read last: the joined networks of both levels' wires come last.
if {$boundary_spef ne "none"} { read_spef $boundary_spef }

if {$parasitics eq "complete"} {
  note "parasitics" "top $top_spef, partitions $carrier_spef, edge nets $boundary_spef"
} else {
  note "parasitics" "$parasitics, wires not timed: NOT SIGN-OFF"
  if {$signoff} { report_line "parasitics for sign-off" 0 "$parasitics" }
}
if {$propagated} {
  note "clocks" "propagated"
} else {
  note "clocks" "ideal: NOT SIGN-OFF"
  if {$signoff} { report_line "clock tree for sign-off" 0 "ideal clocks" }
}
note "corner and mode" "$grade, $mode"

# ============================================================================
# Worst paths
# ============================================================================

report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
set setup_worst [sta::worst_slack_cmd max]
set hold_worst  [sta::worst_slack_cmd min]
report_line "worst setup slack" [expr {$setup_worst >= 0}] [format "%.1f ps" [expr {$setup_worst * 1e12}]]
report_line "worst hold slack"  [expr {$hold_worst >= 0}]  [format "%.1f ps" [expr {$hold_worst * 1e12}]]

set path_report $reports/paths_${corner}_${mode}.rpt
report_checks -path_delay max -group_path_count $path_count -format end > $path_report
report_checks -path_delay min -group_path_count $path_count -format end >> $path_report

# ============================================================================
# Partition boundaries
# ============================================================================

proc port_name {pin} { return [lindex [split [get_full_name $pin] /] end] }

proc boundary_pins {instance direction} {
  set found {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq $direction && [port_name $pin] ne "clk"} { lappend found $pin }
  }
  return $found
}

proc worst_through {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

puts ""
puts [format "%-12s %14s %14s %14s %14s" Partition "In setup ps" "In hold ps" "Out setup ps" "Out hold ps"]
set crossing_worst {}
foreach instance $partitions {
  set row [list $instance]
  foreach direction {input output} {
    set pins [boundary_pins $instance $direction]
    foreach side {max min} {
      set slack [worst_through $pins $side]
      lappend row [expr {$slack eq "" ? "untimed" : [format "%.1f" $slack]}]
      if {$slack ne ""} { dict lappend crossing_worst $side $slack }
    }
  }
  puts [format "%-12s %14s %14s %14s %14s" {*}$row]
}
puts ""
foreach side {max min} label {setup hold} {
  if {![dict exists $crossing_worst $side]} {
    report_line "boundary $label slack" 0 "no path crosses a partition boundary"
    continue
  }
  set worst [tcl::mathfunc::min {*}[dict get $crossing_worst $side]]
  report_line "boundary $label slack" [expr {$worst >= 0}] [format "worst %.1f ps over the eight partitions" $worst]
}

# Full reports of the worst crossings
foreach instance $partitions {
  foreach direction {input output} {
    report_checks -through [boundary_pins $instance $direction] -path_delay max \
      -format full_clock_expanded >> $path_report
    report_checks -through [boundary_pins $instance $direction] -path_delay min \
      -format full_clock_expanded >> $path_report
  }
}

# ============================================================================
# Clock arrival at each partition
# ============================================================================

# Register clock latency as the middle of the early and late arrival of the
# source's rising edge, as the budgets count it.
proc clock_latency {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ [v^]\S+ \S+ \^ \(clock prop\)} [$path tag]]} {
            lappend times [expr {[$path arrival] * 1e12}]
          }
        }
        $paths finish
      }
    }
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Ideal clocks arrive at 0 ps everywhere
set mean_arrival [dict create top 0.0]
foreach instance $partitions { dict set mean_arrival $instance 0.0 }

if {$propagated} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set owner top
    foreach instance $partitions {
      if {[string match $instance/* $name]} { set owner $instance; break }
    }
    set latency [clock_latency $pin]
    if {$latency ne ""} { dict lappend arrivals $owner $latency }
  }

  puts ""
  puts [format "%-12s %10s %10s %10s %10s %10s" Level Registers "Min ps" "Mean ps" "Max ps" "Offset ps"]
  foreach owner [concat top $partitions] {
    if {![dict exists $arrivals $owner]} {
      report_line "clock arrival $owner" 0 "no register with a clock arrival"
      finish
    }
    set values [dict get $arrivals $owner]
    dict set mean_arrival $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  foreach owner [concat top $partitions] {
    set values [dict get $arrivals $owner]
    set mean [dict get $mean_arrival $owner]
    puts [format "%-12s %10d %10.1f %10.1f %10.1f %10.1f" $owner [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [expr {$mean - [dict get $mean_arrival top]}]]
  }
  puts ""

  set offsets {}
  foreach instance $partitions {
    lappend offsets [expr {abs([dict get $mean_arrival $instance] - [dict get $mean_arrival top])}]
  }
  set worst [tcl::mathfunc::max {*}$offsets]
  report_line "partition clock offset" [expr {$worst <= $clock_offset_max}] \
    [format "worst %.1f ps from the top's mean (limit %.0f ps)" $worst $clock_offset_max]
} else {
  note "partition clock offset" "ideal clocks, not measured"
}

# ============================================================================
# Partition port budgets
# ============================================================================

# Each port is timed at the partition's cell pins beside it, so the short
# wire inside the partition is counted as outside time.
proc inside_pins {pin instance direction} {
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} continue
    if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

# {latest arrival, earliest arrival, earliest late required, latest early required} in ps
proc data_times {pins} {
  set late_arrival {}
  set early_arrival {}
  set late_required {}
  set early_required {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach side {max min} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "*(clock *" [$path tag]]} continue
            set arrival [expr {[$path arrival] * 1e12}]
            set required [expr {[$path required] * 1e12}]
            if {abs($arrival) > 1e9} continue
            if {$side eq "max"} {
              lappend late_arrival $arrival
              if {abs($required) < 1e9} { lappend late_required $required }
            } else {
              lappend early_arrival $arrival
              if {abs($required) < 1e9} { lappend early_required $required }
            }
          }
          $paths finish
        }
      }
    }
  }
  set result {}
  foreach values [list $late_arrival $early_arrival $late_required $early_required] \
          pick {max min min max} {
    lappend result [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : ""}]
  }
  return $result
}

proc early_budget_of {mode pattern} {
  if {[dict exists $::early_budgets $pattern $mode]} {
    return [dict get $::early_budgets $pattern $mode]
  }
  return 0.0
}

proc budget_of {mode port} {
  foreach {pattern budget} $::budgets {
    if {[string match $pattern $port]} { return [list $pattern [dict get $budget $mode]] }
  }
  return ""
}

sta::find_requireds
set clock_name [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
set period [get_property [get_clocks $clock_name] period]

set budget_report $reports/budgets_${corner}_${mode}.rpt
set budget_file [open $budget_report w]
puts $budget_file "Late: latest arrival after the partition's mean clock (inputs), or outside time (outputs), against the budget."
puts $budget_file "Early: earliest arrival, at least the group's minimum delay (0 ps, meas_* -40 ps in func; inputs), or hold asked beyond the partition's 0 ps minimum, at most 0 ps (outputs).\n"
puts $budget_file [format "%-12s %-12s %-6s %6s %8s %12s %12s %8s" \
  Partition Ports Dir Timed "Budget" "Late ps" "Early ps" Result]

set over {}
set untimed {}
set unbudgeted {}
foreach instance $partitions {
  set mean [dict get $mean_arrival $instance]
  set groups {}
  foreach direction {input output} {
    foreach pin [boundary_pins $instance $direction] {
      set port [port_name $pin]
      set match [budget_of $mode $port]
      if {$match eq ""} { lappend unbudgeted $port; continue }
      dict lappend groups [list [lindex $match 0] $direction [lindex $match 1]] $pin
    }
  }
  dict for {key pins} $groups {
    lassign $key pattern direction budget
    set timed 0
    set late {}
    set early {}
    foreach pin $pins {
      lassign [data_times [inside_pins $pin $instance $direction]] late_arrival early_arrival late_required early_required
      if {$direction eq "input" && $late_arrival ne ""} {
        incr timed
        lappend late [expr {$late_arrival - $mean}]
        lappend early [expr {$early_arrival - $mean}]
      } elseif {$direction eq "output" && $late_required ne ""} {
        # Outside time against the partition's output delay, and the hold
        # the outside asks beyond the partition's minimum delay of 0 ps
        incr timed
        lappend late [expr {$period + $mean - $setup_uncertainty - $late_required}]
        if {$early_required ne ""} { lappend early [expr {$early_required - $mean - $hold_uncertainty}] }
      }
    }
    if {!$timed} {
      puts $budget_file [format "%-12s %-12s %-6s %6d %8s %12s %12s %8s" $instance $pattern $direction 0 $budget - - untimed]
      if {$pattern in [dict get $timed_groups $mode]} { lappend untimed "$instance/$pattern" }
      continue
    }
    set worst_late [tcl::mathfunc::max {*}$late]
    if {$direction eq "input"} {
      set worst_early [tcl::mathfunc::min {*}$early]
      set passed [expr {$worst_late <= $budget && $worst_early >= [early_budget_of $mode $pattern]}]
    } else {
      set worst_early [expr {[llength $early] ? [tcl::mathfunc::max {*}$early] : 0.0}]
      set passed [expr {$worst_late <= $budget && $worst_early <= 0}]
    }
    puts $budget_file [format "%-12s %-12s %-6s %6d %8s %12.1f %12.1f %8s" $instance $pattern $direction \
      $timed $budget $worst_late $worst_early [expr {$passed ? "met" : "OVER"}]]
    if {!$passed} { lappend over "$instance/$pattern" }
  }
}
close $budget_file

report_line "ports with a budget" [expr {![llength $unbudgeted]}] \
  "[llength [lsort -unique $unbudgeted]] ports without one [lrange [lsort -unique $unbudgeted] 0 3]"
report_line "partition data ports timed" [expr {![llength $untimed]}] \
  "[llength $untimed] groups without a timed path [lrange $untimed 0 3]"
report_line "partition port budgets" [expr {![llength $over]}] \
  "[llength $over] groups over their budget [lrange $over 0 3], see $budget_report"
finish
