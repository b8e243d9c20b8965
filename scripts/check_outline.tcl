# =============================================================================
# check_outline.tcl : top outline, pin edges and partition channels
# =============================================================================

set ratio_target    2.0
set ratio_tolerance 0.10
set channel_limit   12.0
set row_order       {u_bank0 u_bank1 u_xlate u_bank2 u_bank3}
set pin_edges {
  cl0_*      north
  cl1_*      north
  cl2_*      north
  cl3_*      north
  pm_*       south
  clk        south
  rst_n      south
  apb_*      west
  scan_*     west
}

set failures 0
proc report {figure value limit pass} {
  puts [format "outline  %-28s  %-22s  limit %-18s  %s" $figure $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} { incr ::failures }
}

if {![file exists $::env(DB)]} {
  puts "outline  missing $::env(DB)  FAIL"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# A test case edits the database here
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set die    [$block getDieArea]
set width  [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set ratio  [expr {$width / $height}]
report "die" [format "%.1f x %.1f um" $width $height] "long edges N and S" [expr {$width > $height}]
report "aspect ratio" [format "%.2f" $ratio] \
       [format "%.1f to %.1f" [expr {$ratio_target * (1 - $ratio_tolerance)}] [expr {$ratio_target * (1 + $ratio_tolerance)}]] \
       [expr {abs($ratio / $ratio_target - 1) <= $ratio_tolerance}]

# ---------------------------------------------------------------------------
# Pin edges
# ---------------------------------------------------------------------------
# Each pin is on the edge its shape lies nearest to
proc pin_edge {bterm} {
  global die
  set pins [$bterm getBPins]
  if {![llength $pins]} { return unplaced }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set cluster_spans {}
foreach {pattern wanted} $pin_edges {
  set count 0
  set wrong {}
  set centres {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set edge [pin_edge $bterm]
    if {$edge ne $wanted} { lappend wrong "$name ($edge)" }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  report "pins $pattern" "[expr {$count - [llength $wrong]}] of $count on $wanted" "all on $wanted" \
         [expr {$count > 0 && ![llength $wrong]}]
  foreach name [lrange $wrong 0 4] { puts "         $name" }
  if {[string match {cl[0-3]_*} $pattern] && $count} {
    lappend cluster_spans $pattern [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]
  }
}

# Clusters from west to east. Two groups may share one pin column, on
# different layers, where they meet.
foreach {pattern x0 x1} $cluster_spans {
  if {[info exists last_x1]} {
    report "order $last_pattern, $pattern" [format "gap %.3f um" [expr {($x0 - $last_x1) / $dbu}]] \
           "west to east" [expr {$x0 >= $last_x1}]
  }
  set last_pattern $pattern
  set last_x1 $x1
}

# ---------------------------------------------------------------------------
# Partition row and channels
# ---------------------------------------------------------------------------
set partitions {}
foreach name $row_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    report "partition $name" "missing" "placed" 0
    continue
  }
  lappend partitions [list $name [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set placed_order [lmap item [lsort -integer -index 1 $partitions] { lindex $item 0 }]
report "row order" [join $placed_order ,] "as planned" [expr {$placed_order eq $row_order}]

set sorted [lsort -integer -index 1 $partitions]
for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
  lassign [lindex $sorted $i] west_name west_x0 west_x1
  lassign [lindex $sorted [expr {$i + 1}]] east_name east_x0 east_x1
  set channel [expr {($east_x0 - $west_x1) / $dbu}]
  report "channel $west_name, $east_name" [format "%.3f um" $channel] \
         [format "at most %.0f um" $channel_limit] [expr {$channel <= $channel_limit}]
}

exit [expr {$failures ? 1 : 0}]
