# Ahead of the clock tree: clock wire values, and the macros' clock pins set aside

# The clock is estimated as routed on its own layer. The platform's figure
# for clock wires is more than twice the resistance of M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder gives memories a tree of their own, which clocks them
# well ahead of the registers. Their clock pins come off the clock here and
# are hung on the register tree once it is built. The registers that share
# the clock net with them are kept, so that a memory is hung beside an
# ungated register. A hardened partition stays on the tree, which balances
# it by the insertion delay of its timing view.
set block [ord::get_db_block]

# Spare groups keep the places of their first legalization. Each later one
# (the tree, repair) would otherwise push a group that stands in a crowded
# channel away from the sites it serves, past the reach.
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr spare_cells
  }
}
utl::info FLW 767 "$spare_cells spare cells held at their places."

set hung_masters [expr {[info exists ::env(CTS_HUNG_MACROS)] ? $::env(CTS_HUNG_MACROS) : "*"}]
set ::macro_clock_pins {}
set ::macro_clock_neighbors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![string match $hung_masters [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set registers {}
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[[$sink getMTerm] getName] eq "CLK" && [string match SDF* [[$sink_inst getMaster] getName]]} {
        lappend registers [$sink_inst getName]
      }
    }
    if {[llength $registers] == 0} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    foreach name $registers {
      dict set ::macro_clock_neighbors $name 1
    }
    $iterm disconnect
  }
}
utl::info FLW 761 "[llength $::macro_clock_pins] macro clock pins set aside, [dict size $::macro_clock_neighbors] registers share their clock."

# A level's own clock structure, built ahead of the tree so that the tree
# builder leaves it and the pins it serves alone
if {[info exists ::env(CTS_STRUCTURE_TCL)]} {
  source $::env(CTS_STRUCTURE_TCL)
}
