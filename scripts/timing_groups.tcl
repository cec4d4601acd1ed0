# Worst slack of each path group at one corner
#
# Reads one routed database with one SPEF and the func constraints, with the
# libraries of one corner alone, and prints the worst setup and hold slack
# of every path group, one line each:
#
#   groups: setup GROUP SLACK_PS
#   groups: hold GROUP SLACK_PS
#   groups: worst setup SLACK_PS
#   groups: worst hold SLACK_PS
#   groups: done
#
# Inputs from the environment: PLATFORM_DIR, GROUP_CORNER, GROUP_DB,
# GROUP_SPEF, GROUP_SDC and GROUP_READ_LAYOUT (scripts/read_layout.tcl).

proc fail {message} {
  puts "groups: error $message"
  exit 1
}

foreach name {PLATFORM_DIR GROUP_CORNER GROUP_DB GROUP_SPEF GROUP_SDC GROUP_READ_LAYOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(GROUP_CORNER)
source $::env(GROUP_READ_LAYOUT)
require_inputs [list $::env(GROUP_DB) $::env(GROUP_SPEF) $::env(GROUP_SDC)]
read_corner_libraries $platform $corner
read_layout $platform $::env(GROUP_DB)
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
read_spef $::env(GROUP_SPEF)
puts "groups: corner $corner, database $::env(GROUP_DB), parasitics $::env(GROUP_SPEF)"

# Report the worst path of each group and read the group names and slacks
# from the report's end format, which names each group on a line of its own
proc group_slacks {kind delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 1 -format end -digits 2
  set report [sta::redirect_string_end]
  set group ""
  set found 0
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^(max_delay|min_delay)/} $line]} {
      if {![regexp {^(?:max_delay|min_delay)/(setup|hold) group (.+)$} $line -> check name]} {
        fail "cannot read the group line '$line'"
      }
      if {$check ne $kind} {
        fail "a $check group in the $kind report: $line"
      }
      if {$group ne ""} {
        fail "no slack read for the $kind group $group"
      }
      # A group name may hold spaces, such as the group of path delays
      set group [string map {" " _} $name]
      continue
    }
    if {$group ne "" && [regexp {\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      puts [format "groups: %s %s %.2f" $kind $group $slack]
      set group ""
      incr found
    }
  }
  if {$found == 0} {
    fail "no path group in the $kind report"
  }
  if {$group ne ""} {
    fail "no slack read for the $kind group $group"
  }
}

group_slacks setup max
group_slacks hold min
foreach {kind delay} {setup max hold min} {
  sta::redirect_string_begin
  report_worst_slack -$delay -digits 2
  set report [sta::redirect_string_end]
  if {![regexp {worst slack (?:max|min) (-?[0-9]+\.[0-9]+)} $report -> slack]} {
    fail "cannot read the worst $kind slack from '[string trim $report]'"
  }
  puts [format "groups: worst %s %.2f" $kind $slack]
}
puts "groups: done"
