# Fanout trees by location

# Split nodes ({x y iterm}) into groups of at most size by halving across the longer side
proc fanout_groups {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  set split [expr {$count * ($groups / 2) / $groups}]
  concat [fanout_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [fanout_groups [lrange $sorted $split end] $size]
}

# Drive the sinks of a net through levels of buffers at the centres of their groups, until the driver drives no
# more than branch_size pins
proc build_fanout_tree {net_name leaf_size branch_size master_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$net eq "NULL" || $master eq "NULL"} {
    error "fanout: no net $net_name or no master $master_name"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    error "fanout: $net_name is a [$net getSigType] net"
  }

  # collect the sinks
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set sinks [llength $nodes]

  # one level at a time, leaves first
  set level 0
  set size $leaf_size
  while {[llength $nodes] > $branch_size} {
    set next {}
    set index 0
    foreach group [fanout_groups $nodes $size] {
      set x_sum [tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]]
      set y_sum [tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]]
      set x [expr {round(double($x_sum) / [llength $group])}]
      set y [expr {round(double($y_sum) / [llength $group])}]
      # Name the net apart from the buffer, because a Verilog module holds both in one scope
      set name "[string map {/ _} $net_name]_fanout${level}_$index"
      set inst [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach node $group {
        set iterm [lindex $node 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm X] connect $output
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    puts "fanout: $net_name level $level, [llength $next] buffers for [llength $nodes] pins"
    set nodes $next
    set size $branch_size
    incr level
  }
  foreach node $nodes {
    [lindex $node 2] connect $net
  }
  puts "fanout: $net_name drives $sinks sinks through $level levels, [llength $nodes] on its driver"
}
