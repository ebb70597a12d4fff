# SRAM CLOCK PINS
# The tree builder puts every macro on one early branch, balanced against the planes' internal
# latency, which would clock the SRAMs about that much ahead of their registers. Their clock pins
# leave the clock net here, and join the register tree once it is built.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] == "plane" } {
    continue
  }
  set clock [$inst findITerm A_CLK]
  odb::dbStringProperty_create $inst clock_net [[$clock getNet] getName]
  $clock disconnect
  incr released
}
utl::info FLW 601 "Released the clock pins of $released SRAMs from the tree"
