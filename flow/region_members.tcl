# Band members for new cells

# The repairs and the tree builder add buffers that join no region, and the
# legalizer keeps every cell that is not a member out of a band. Before each
# legalization, a cell outside the regions whose loads all lie in one band
# joins that band and moves inside it. A host's DMA and credit output ports
# count as loads in its band, and clock pins count as loads, so that the
# host trees' buffers join too. Chains of new cells join over several passes.
proc band_of_port { name } {
  if { [regexp {^(dma|crd)([0-3])_} $name -> - host] } {
    return host_band_$host
  }
  return ""
}

proc load_band { inst } {
  set bands {}
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] ne "OUTPUT" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach sink [$net getITerms] {
      if { [[$sink getMTerm] getIoType] ne "INPUT" } {
        continue
      }
      incr loads
      set region [[$sink getInst] getRegion]
      if { $region eq "NULL" } {
        return ""
      }
      lappend bands [$region getName]
    }
    foreach bterm [$net getBTerms] {
      incr loads
      set band [band_of_port [$bterm getName]]
      if { $band eq "" } {
        return ""
      }
      lappend bands $band
    }
  }
  if { $loads == 0 } {
    return ""
  }

  # A repeater whose loads lie in several bands joins the one with most of
  # them, so that it stays among its loads instead of in the buffer column
  set counts [dict create]
  foreach band $bands {
    dict incr counts $band
  }
  set best ""
  set best_count 0
  dict for {band count} $counts {
    if { $count > $best_count } {
      set best $band
      set best_count $count
    }
  }
  return $best
}

# Return the nearest place for an instance inside one of a region's boxes
proc nearest_inside { region inst } {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach box [$region getBoundaries] {
    set inside_x [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
    set inside_y [expr { min(max($y, [$box yMin]), [$box yMax] - $height) }]
    set distance [expr { abs($inside_x - $x) + abs($inside_y - $y) }]
    if { $best eq {} || $distance < $best_distance } {
      set best [list $inside_x $inside_y]
      set best_distance $distance
    }
  }
  return $best
}

# Lift the bands while the tree builder runs
# The builder keeps its new buffers out of every region, so a host's tree
# would line its band's edge. The bands are taken away before the build and
# put back, with their members, at the next legalization.
proc lift_bands { } {
  set block [ord::get_db_block]
  set ::lifted_bands {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set members [lmap inst [$region getRegionInsts] { $inst getName }]
    lappend ::lifted_bands [list [$region getName] [$region getRegionType] $boxes $members]
    odb::dbRegion_destroy $region
  }
  puts "region members: [llength $::lifted_bands] bands lifted for the tree"
}

proc restore_bands { } {
  set block [ord::get_db_block]
  foreach band $::lifted_bands {
    lassign $band name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    foreach name $members {
      $region addInst [$block findInst $name]
    }
  }
  puts "region members: [llength $::lifted_bands] bands put back"
  set ::lifted_bands {}
}

proc join_bands { } {
  set block [ord::get_db_block]
  if { [info exists ::lifted_bands] && [llength $::lifted_bands] } {
    restore_bands
  }
  if { [llength [$block getRegions]] == 0 } {
    return
  }
  set joined 0
  set moved 0
  set tree {}

  # Take the trunk, the regional gates and their enable registers out of the bands
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getRegion] ne "NULL" && ([string match u_clocks.* $name] || [string match clock_* $name]) } {
      [$inst getRegion] removeInst $inst
    }
  }

  for { set pass 0 } { $pass < 12 } { incr pass } {
    set count 0
    foreach inst [$block getInsts] {
      if { [$inst getRegion] ne "NULL" || [[$inst getMaster] getType] ne "CORE" } {
        continue
      }

      # Keep the trunk, the regional gates and their enable registers at the hub
      set name [$inst getName]
      if { [string match u_clocks.* $name] || [string match clock_* $name] } {
        continue
      }
      set band [load_band $inst]
      if { $band eq "" } {
        continue
      }
      set region [$block findRegion $band]
      if { $region eq "NULL" } {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [nearest_inside $region $inst] inside_x inside_y

      # Leave a tree buffer where the builder put it, in its band or on the
      # way to it
      if { [string match clkbuf_* $name] } {
        if { $inside_x != $x || $inside_y != $y } {
          continue
        }
        lappend tree $inst
      }
      $region addInst $inst
      incr count
      if { [$inst getPlacementStatus] in {FIRM FIXED LOCKED} } {
        continue
      }

      # Move the cell to the nearest place inside the band
      if { $inside_x != $x || $inside_y != $y } {
        $inst setLocation $inside_x $inside_y
        incr moved
      }
    }
    incr joined $count
    if { $count == 0 } {
      break
    }
  }

  puts "region members: $joined cells joined a band, $moved of them moved inside it, [llength $tree] of them tree buffers"
}

# Join the bands before every legalization of this session
# The flow's stages call the legalizer directly after their repairs, with
# no hook between, so the command itself is wrapped.
if { [info commands detailed_placement_unbanded] eq "" } {
  rename detailed_placement detailed_placement_unbanded
  proc detailed_placement { args } {
    join_bands
    detailed_placement_unbanded {*}$args
  }
}
