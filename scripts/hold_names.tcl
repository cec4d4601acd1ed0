# Hold buffer names

set database $::env(NAMES_DB)
if {![file isfile $database]} {
    puts "hold names: FAIL missing database $database"
    exit 1
}
read_db $database

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set handle [open $::env(NAMES_OUT) w]
puts $handle [join [lsort $names] \n]
close $handle
puts "hold names: [llength $names] hold buffers in [file tail $database]"
