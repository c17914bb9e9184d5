# Legalization that keeps logic out of the channel keep-outs

proc reaches_macro {inst {depth 0}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[[$neighbour getMaster] isBlock]} { return 1 }
      if {$depth < 3 && $neighbour ne $inst && [regexp {__(buf|clkbuf|inv|clkinv)_} [[$neighbour getMaster] getName]] &&
          [reaches_macro $neighbour [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# Buffers and inverters of repair and of the ports, hold delay cells, antenna diodes, ties, taps,
# the capture stages and the gates at the macro pins may stand in a channel.
proc channel_cell {inst} {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match u_capture_pipe/* [$inst getName]]} {
    return 1
  }
  if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|diode|conb|tapvpwrvgnd)[a-z0-9]*_} [$master getName]]} {
    return 1
  }
  reaches_macro $inst
}

# Legalization does not see the soft blockages over the channels, and once repair had grown the
# cells of a full band it put some of them into the free rows of the nearest channel. Any logic
# cell that a legalization leaves in a keep-out is legalized once more, alone, with every other
# cell locked and the keep-outs made hard for that run. It then takes the nearest free site of the
# band, which can be far off, so placement leaves room at the write gaps' mouths as well.
proc legalize_outside_keepouts {} {
  set block [ord::get_db_block]
  detailed_placement

  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend keepouts [$blockage getBBox] }
  }
  set strays [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set cell [$inst getBBox]
    foreach box $keepouts {
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
          [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        if {![channel_cell $inst]} { dict set strays [$inst getName] [$inst getLocation] }
        break
      }
    }
  }
  if {![dict size $strays]} {
    puts "keepouts: no logic cell in a keep-out"
    return
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $strays [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set hard {}
  foreach box $keepouts {
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  detailed_placement

  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name from} $strays {
    set inst [$block findInst $name]
    puts "keepouts: moved $name ([[$inst getMaster] getName]) from $from to [$inst getLocation]"
  }
}
