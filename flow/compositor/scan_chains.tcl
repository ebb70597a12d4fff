# SCAN CHAINS
# The top's scan flops are stitched by location into two chains on clk, split at the median x, and one
# on pclk. Each chain runs south through its outer half, the one farther from the die's centre line,
# and back north through its inner half, so that it starts and ends near its pins on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set band_height [expr {round(30 * $dbu)}]
set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]

# Clock port behind a clock pin, through clock buffers and clock gates
proc clock_port { net } {
  while { $net != "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# A port buffer of our own inside the core next to the port, with its net on the core side
proc add_port_buffer { bterm master } {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  return [list $buffer [odb::dbNet_create $block "${name}_buffered"]]
}

# Net behind an input port, past its port buffer, which a port without loads gets here
proc port_load_net { name master } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [input_loads $net]
  if { [llength $loads] == 0 } {
    lassign [add_port_buffer $bterm $master] buffer inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    return $inner
  }
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Flops {x y inst} in bands of rows, north to south (-1) or south to north (1), snaking east and west
proc serpentine { flops direction band_height } {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band_height}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if { $direction < 0 } {
    set keys [lreverse $keys]
  }
  set ordered {}
  set eastward 1
  foreach key $keys {
    set band [lsort -integer -index 0 [dict get $bands $key]]
    if { !$eastward } {
      set band [lreverse $band]
    }
    lappend ordered {*}$band
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# FLOPS BY CLOCK
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_masters } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 501 "Scan flop [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set core_flops [lsort -integer -index 0 [dict get $domains clk]]
set apb_flops [dict get $domains pclk]
if { [llength $core_flops] < 4 || [llength $apb_flops] < 2 } {
  utl::error FLW 502 "[llength $core_flops] scan flops on clk and [llength $apb_flops] on pclk do not fill three chains"
}
set half [expr {[llength $core_flops] / 2}]
set chains [dict create \
  8 [lrange $core_flops 0 [expr {$half - 1}]] \
  9 [lrange $core_flops $half end] \
  10 $apb_flops]

# STITCHING
set scan_enable [port_load_net scan_en $port_buffer]
dict for { chain flops } $chains {
  set flops [lsort -integer -index 0 $flops]
  set middle [expr {[llength $flops] / 2}]
  set west [lrange $flops 0 [expr {$middle - 1}]]
  set east [lrange $flops $middle end]
  if { [lindex $flops $middle 0] < $die_center } {
    set order [concat [serpentine $west -1 $band_height] [serpentine $east 1 $band_height]]
  } else {
    set order [concat [serpentine $east -1 $band_height] [serpentine $west 1 $band_height]]
  }

  set previous [port_load_net "scan_in\[$chain\]" $port_buffer]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, and the tie gives way to the chain's end. Without a port buffer in
  # front of the tie, the port gets one of its own.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  set driver [$tied getFirstOutput]
  if { $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    set target [[$driver getInst] findITerm A]
    set tied [$target getNet]
    $target disconnect
    $target connect $previous
  } else {
    $bterm disconnect
    lassign [add_port_buffer $bterm $port_buffer] buffer outer
    $bterm connect $outer
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $outer
  }
  if { [llength [$tied getBTerms]] == 0 && [llength [input_loads $tied]] == 0 } {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  utl::info FLW 503 "Chain $chain has [llength $order] scan flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
