# cagg: no M6 supply straps over the queue SRAMs (after the power grid)
#
# Over the queue SRAMs, which block M1 to M4, the band's east-west traffic to
# the merge has M6 alone, and the grid's M6 strap pairs (2 x 0.288 um in
# every 4.32 um) take about a fifth of its tracks there: the routing cells
# over the SRAMs of queues 6 and 7 held 8 tracks, or 3 where a strap pair
# lay, and overflowed by one or two (cagg-11's global route probe). The M6
# straps are cut back to the SRAMs' edges, with the vias that land on them
# inside. The M5 straps over the SRAMs keep their vias to the SRAMs' M4
# supply bars and reach M6 and M7 in the channels between the SRAMs, at the
# band's foot and in the strip above it.

source $::env(FLOW_LEVEL_DIR)/plan.tcl

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend rams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $rams] != 16} {
  utl::error FLW 45 "expected 16 fakeram_256x128 instances, found [llength $rams]"
}

# A via is taken out if any part of it lies over an SRAM, since the strap
# under or over it ends at the SRAM's edge.
proc over_ram {sbox rams} {
  foreach ram $rams {
    lassign $ram x0 y0 x1 y1
    if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} { return 1 }
  }
  return 0
}

proc via_on_m6 {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} { set via [$sbox getBlockVia] }
  if {$via eq "NULL"} { return 0 }
  return [expr {[[$via getBottomLayer] getName] eq "M6" || [[$via getTopLayer] getName] eq "M6"}]
}

set cut_straps 0
set new_pieces 0
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[via_on_m6 $sbox] && [over_ram $sbox $rams]} {
          lappend vias $sbox
        }
      } elseif {[$sbox getTechLayer] eq $m6} {
        lappend straps $sbox
      }
    }
    foreach sbox $vias {
      odb::dbSBox_destroy $sbox
      incr removed_vias
    }
    foreach sbox $straps {
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      set pieces [list [list $x0 $x1]]
      foreach ram $rams {
        lassign $ram rx0 ry0 rx1 ry1
        if {$y1 <= $ry0 || $y0 >= $ry1} continue
        set pieces [cut_span $pieces $rx0 $rx1]
      }
      if {$pieces eq [list [list $x0 $x1]]} continue
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr cut_straps
      foreach piece $pieces {
        lassign $piece px0 px1
        odb::dbSBox_create $swire $m6 $px0 $y0 $px1 $y1 $shape
        incr new_pieces
      }
    }
  }
}
utl::report "Band straps: $cut_straps M6 straps cut into $new_pieces pieces over the queue SRAMs, $removed_vias vias on M6 removed there"
