# Spare cell clusters

# Cluster contents
# The kit has no two-input mux, so an AO22 with a spare inverter on the select stands in.
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 20
set spare_kit {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}

# Settings by level
# Reach is the largest Manhattan distance, in um, from any point of a level's core outside the macros
# to the nearest cluster. Sites are chosen for the reach less an allowance, since legalization moves
# the cells. Points are sampled, and candidate sites taken, on grids of the steps given in um.
# The corner, from the core's south-west corner to the named macro's north-east corner grown by the
# margin, is reached by two clusters, so that a change which uses up the nearest still finds every kind
# within the reach there.
# The tile's clusters are planned for 30 um, 20 um inside the limit, since at 22 um its 17 clusters held the placed
# grade tile 0.2 points over its utilization plan; 30 um takes 8 clusters.
# The top's allowance of 5 um keeps its reach 4 um inside the limit once legalized. With 3 um it read
# 47.7 um in the channel between the rows, and the release 1.4 change, which used up the cluster at the
# south-west corner, left nine kinds 69.5 to 74.5 um from points of that corner.
set spare_levels {
  firebrat_tile {reach 30.0 allowance 2.0 clearance 1.0 row_width 3.0 sample_step 1.5 candidate_step 3.0
    avoid_regions {} corner {}}
  firebrat {reach 50.0 allowance 5.0 clearance 4.0 row_width 3.0 sample_step 1.5 candidate_step 3.0
    avoid_regions {ingress_channel egress_channel} corner {u_tile_7 10.0}}
}

# Open the level when run on its own, to report
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] open.tcl]
}

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDefUnits]
set spare_settings [dict get $spare_levels $::env(DESIGN)]
set spare_reach [dict get $spare_settings reach]

# Spare parts of the block, by cluster
proc spare_clusters {block prefix} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(tie_)?(\[0-9\]+)_" [$inst getName] -> tie cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  return $clusters
}

# Free core boxes: the core less the macros, each grown by a clearance
proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc spare_macro_boxes {block dbu clearance} {
  set boxes [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box yMin]) / $dbu - $clearance}] \
        [expr {double([$box xMax]) / $dbu + $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
    }
  }
  return $boxes
}

# Sample points of the core outside the macros
proc spare_samples {block dbu step} {
  set core [$block getCoreArea]
  set macros [spare_macro_boxes $block $dbu 0.0]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x_count [expr {int(ceil(([$core xMax] - [$core xMin]) / $dbu / $step))}]
  set y_count [expr {int(ceil(([$core yMax] - [$core yMin]) / $dbu / $step))}]
  set x_step [expr {double([$core xMax] - [$core xMin]) / $dbu / $x_count}]
  set y_step [expr {double([$core yMax] - [$core yMin]) / $dbu / $y_count}]
  set points [list]
  for {set i 0} {$i <= $x_count} {incr i} {
    for {set j 0} {$j <= $y_count} {incr j} {
      set x [expr {$x0 + $i * $x_step}]
      set y [expr {$y0 + $j * $y_step}]
      if {![spare_inside $x $y $macros]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Largest distance from a sample point to its nearest site, or with rank 2 to its second nearest
proc spare_largest_distance {points sites {rank 1}} {
  if {[llength $sites] < $rank} {
    error "spare: [llength $sites] cluster sites, too few for rank $rank"
  }
  set largest 0.0
  set where {}
  foreach point $points {
    lassign $point x y
    set distances [list]
    foreach site $sites {
      lappend distances [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
    }
    set nearest [lindex [lsort -real $distances] [expr {$rank - 1}]]
    if {$nearest > $largest} {
      set largest $nearest
      set where $point
    }
  }
  return [list $largest $where]
}

# Corner box of a level, or nothing
proc spare_corner_box {block dbu corner} {
  if {[llength $corner] == 0} {
    return {}
  }
  lassign $corner macro_name margin
  set inst [$block findInst $macro_name]
  if {$inst eq "NULL"} {
    error "spare: no instance $macro_name for the corner"
  }
  set core [$block getCoreArea]
  set box [$inst getBBox]
  return [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu + $margin}] [expr {double([$box yMax]) / $dbu + $margin}]]
}

# Sample points inside a box
proc spare_points_in {points box} {
  if {[llength $box] == 0} {
    return {}
  }
  lassign $box x0 y0 x1 y1
  set inside [list]
  foreach point $points {
    lassign $point x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend inside $point
    }
  }
  return $inside
}

set spare_existing [spare_clusters $spare_block $spare_prefix]
if {[dict size $spare_existing] == 0} {

  # Choose cluster sites
  # Candidates stand on a grid over the free core. Sites are taken greedily, each time the candidate that
  # reaches the most points still out of reach.
  set points [spare_samples $spare_block $spare_dbu [dict get $spare_settings sample_step]]

  # Keep sites clear of the macros, and out of the regions named, whose logic crowds the SRAM pins
  set blocked [spare_macro_boxes $spare_block $spare_dbu [dict get $spare_settings clearance]]
  foreach region [$spare_block getRegions] {
    if {[$region getName] ni [dict get $spare_settings avoid_regions]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend blocked [list [expr {double([$box xMin]) / $spare_dbu}] [expr {double([$box yMin]) / $spare_dbu}] \
        [expr {double([$box xMax]) / $spare_dbu}] [expr {double([$box yMax]) / $spare_dbu}]]
    }
  }
  set core [$spare_block getCoreArea]
  set core_box [list [expr {double([$core xMin]) / $spare_dbu}] [expr {double([$core yMin]) / $spare_dbu}] \
    [expr {double([$core xMax]) / $spare_dbu}] [expr {double([$core yMax]) / $spare_dbu}]]
  lassign $core_box core_x0 core_y0 core_x1 core_y1

  # Add the middle of every gap between macro edges, so that each channel has candidates along its centre
  set step [dict get $spare_settings candidate_step]
  set margin 1.0
  set edges_x [list $core_x0 $core_x1]
  set edges_y [list $core_y0 $core_y1]
  foreach box [spare_macro_boxes $spare_block $spare_dbu 0.0] {
    lassign $box x0 y0 x1 y1
    lappend edges_x $x0 $x1
    lappend edges_y $y0 $y1
  }
  set columns [list]
  set rows [list]
  for {set x [expr {$core_x0 + $margin}]} {$x <= $core_x1 - $margin} {set x [expr {$x + $step}]} {
    lappend columns $x
  }
  for {set y [expr {$core_y0 + $margin}]} {$y <= $core_y1 - $margin} {set y [expr {$y + $step}]} {
    lappend rows $y
  }
  foreach {edges coordinates} {edges_x columns edges_y rows} {
    set sorted [lsort -real -unique [set $edges]]
    foreach low [lrange $sorted 0 end-1] high [lrange $sorted 1 end] {
      lappend $coordinates [expr {($low + $high) / 2}]
    }
  }
  set candidates [list]
  foreach x $columns {
    foreach y $rows {
      if {![spare_inside $x $y $blocked]} {
        lappend candidates [list $x $y]
      }
    }
  }

  # List the points within reach of each candidate
  set planned_reach [expr {$spare_reach - [dict get $spare_settings allowance]}]
  set reached [list]
  foreach candidate $candidates {
    lassign $candidate cx cy
    set indices [list]
    set index 0
    foreach point $points {
      if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $planned_reach} {
        lappend indices $index
      }
      incr index
    }
    lappend reached $indices
  }

  # Ask for one site within reach of each point, and two in the corner
  set corner_box [spare_corner_box $spare_block $spare_dbu [dict get $spare_settings corner]]
  set demand [list]
  foreach point $points {
    lappend demand [expr {[llength [spare_points_in [list $point] $corner_box]] ? 2 : 1}]
  }

  # Take sites until every point has the sites it asks for
  set open $demand
  set open_count [tcl::mathop::+ {*}$demand]
  set chosen [list]
  while {$open_count > 0} {
    set best -1
    set best_count 0
    set index 0
    foreach indices $reached {
      if {$index ni $chosen} {
        set count 0
        foreach point $indices {
          if {[lindex $open $point] > 0} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best $index
          set best_count $count
        }
      }
      incr index
    }
    if {$best < 0} {
      set beyond [list]
      foreach point $points flag $open {
        if {$flag > 0 && [llength $beyond] < 5} {
          lappend beyond [format "(%.1f %.1f)" {*}$point]
        }
      }
      error "spare: core points lie beyond $planned_reach um of as many candidate sites as they need, such as [join $beyond]"
    }
    lappend chosen $best
    foreach point [lindex $reached $best] {
      if {[lindex $open $point] > 0} {
        lset open $point [expr {[lindex $open $point] - 1}]
        incr open_count -1
      }
    }
  }

  # Drop each site whose points other sites reach as often as they ask
  set reach_count [lrepeat [llength $points] 0]
  foreach index $chosen {
    foreach point [lindex $reached $index] {
      lset reach_count $point [expr {[lindex $reach_count $point] + 1}]
    }
  }
  set sites [list]
  foreach index $chosen {
    set needed 0
    foreach point [lindex $reached $index] {
      if {[lindex $reach_count $point] <= [lindex $demand $point]} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend sites [lindex $candidates $index]
    } else {
      foreach point [lindex $reached $index] {
        lset reach_count $point [expr {[lindex $reach_count $point] - 1}]
      }
    }
  }
  puts [format "spare: %d cluster sites reach %d core points within %.1f um, %d corner points twice" \
    [llength $sites] [llength $points] $planned_reach [llength [spare_points_in $points $corner_box]]]

  # Find the group of the region that holds a site, so that the cluster's cells join it
  proc spare_region_group {block x y dbu} {
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
          return $group
        }
      }
    }
    return ""
  }

  # Build each cluster in short rows around its site, inputs on shared tie cells, outputs open
  set database [ord::get_db]
  set tie_master [$database findMaster $spare_tie]
  set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
  set row_width [expr {round([dict get $spare_settings row_width] * $spare_dbu)}]
  set cluster 0
  foreach site $sites {
    lassign $site site_x site_y
    set group [spare_region_group $spare_block $site_x $site_y $spare_dbu]
    set cells [list]
    foreach {master_name count} $spare_kit {
      set master [$database findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare: no master $master_name"
      }
      set kind [lindex [split $master_name _] 0]
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [odb::dbInst_create $spare_block $master "${spare_prefix}${cluster}_${kind}_$k"]
      }
    }
    set inputs [list]
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set tie_count [expr {int(ceil(double([llength $inputs]) / $spare_tie_fanout))}]
    for {set k 0} {$k < $tie_count} {incr k} {
      set tie [odb::dbInst_create $spare_block $tie_master "${spare_prefix}tie_${cluster}_$k"]
      set net [odb::dbNet_create $spare_block "${spare_prefix}low_${cluster}_$k"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      $tie setDoNotTouch 1
      lappend cells $tie
    }

    # Lay the cluster out in rows, centred on the site
    set origin_x [expr {round($site_x * $spare_dbu) - $row_width / 2}]
    set origin_x [expr {$origin_x - $origin_x % $site_width}]
    set origin_y [expr {round($site_y * $spare_dbu) - 2 * $row_height}]
    set origin_y [expr {[$core yMin] + (($origin_y - [$core yMin]) / $row_height) * $row_height}]
    set x $origin_x
    set y $origin_y
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x > $origin_x && $x + $width > $origin_x + $row_width} {
        set x $origin_x
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $width
      if {$group ne ""} {
        $group addInst $inst
      }
    }

    # Keep the gates through repair, but leave flops free, since the tree builder stops on a held flop
    foreach inst $cells {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    incr cluster
  }
  global_connect
  set spare_existing [spare_clusters $spare_block $spare_prefix]
}

# Report the spares by kind, their area, leakage and reach
set counts [dict create]
set area 0.0
set sites [list]
dict for {cluster insts} $spare_existing {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($spare_dbu * $spare_dbu)}]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
  }
  lappend sites [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
dict for {master count} $counts {
  puts "spare: $count $master"
}
set leakage 0.0
foreach cell [get_cells ${spare_prefix}*] {
  set leakage [expr {$leakage + [lindex [sta::instance_power $cell] 2]}]
}
set report_points [spare_samples $spare_block $spare_dbu 1.0]
lassign [spare_largest_distance $report_points $sites] largest where
puts [format "spare: %d clusters, %d cells, %.2f um2, leakage %.3g W" [dict size $spare_existing] \
  [llength [get_cells ${spare_prefix}*]] $area $leakage]
puts [format "spare: largest distance to a cluster %.1f um, at %.1f %.1f, reach %.1f um" $largest {*}$where $spare_reach]
if {$largest > $spare_reach} {
  error "spare: the clusters leave points beyond the reach"
}

# Report the corner's reach with the nearest cluster of each point used up
set corner_box [spare_corner_box $spare_block $spare_dbu [dict get $spare_settings corner]]
if {[llength $corner_box] > 0} {
  lassign [spare_largest_distance [spare_points_in $report_points $corner_box] $sites 2] corner_largest corner_where
  puts [format "spare: corner %.1f %.1f %.1f %.1f, largest distance to a second cluster %.1f um, at %.1f %.1f" \
    {*}$corner_box $corner_largest {*}$corner_where]
  if {$corner_largest > $spare_reach} {
    error "spare: the corner leaves points beyond the reach once their nearest cluster is used up"
  }
}
