# Layout and library loading for the own checks

# Stop on the first input file that is missing
proc require_inputs {files} {
    foreach input $files {
        if {![file isfile $input]} {
            fail "missing input $input"
        }
    }
}

# Read the libraries of one corner
# Every threshold voltage is read, so that a cell swapped by repair is still known.
proc read_corner_libraries {platform corner} {
    set lib_dir $platform/lib/NLDM
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach vt {LVT RVT SLVT} {
            set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
            if {![llength $files]} {
                fail "no $group $vt library at corner $corner"
            }
            # The oldest release is the one that the platform uses
            read_liberty [lindex $files 0]
        }
    }
    read_liberty $lib_dir/fakeram7_64x256.lib
}

# Read a database, or a DEF with the kit's LEF views
proc read_layout {platform database} {
    if {[string match *.def $database]} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
            read_lef $lef
        }
        read_lef $platform/lef/fakeram7_64x256.lef
        read_def $database
    } else {
        read_db $database
    }
}

# Load parasitics from a SPEF, the routing or the placement, and name the source
proc load_parasitics {platform spef} {
    source $platform/setRC.tcl
    set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
    if {$spef ne ""} {
        read_spef $spef
        return "SPEF [file tail $spef]"
    } elseif {[$clock_net getWire] ne "NULL"} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        return "extracted from the routing"
    }
    estimate_parasitics -placement
    return "estimated from the placement"
}
