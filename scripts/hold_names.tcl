# Hold buffer names

set database $::env(NAMES_DB)
if {![file isfile $database]} {
    puts "hold names: FAIL missing database $database"
    exit 1
}
read_db $database

# The shift-mode stage renames its buffers, so NAMES_PATTERN picks them out
set pattern {^hold[0-9]+$}
if {[info exists ::env(NAMES_PATTERN)] && $::env(NAMES_PATTERN) ne ""} {
    set pattern $::env(NAMES_PATTERN)
}
if {[catch {regexp -- $pattern ""}]} {
    puts "hold names: FAIL bad name pattern $pattern"
    exit 1
}
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set handle [open $::env(NAMES_OUT) w]
puts $handle [join [lsort $names] \n]
close $handle
puts "hold names: [llength $names] hold buffers in [file tail $database]"
