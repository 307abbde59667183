# facts of a layout that a metal-only change must keep, taken before and after it
namespace eval layout_facts {}

# every instance, fill and taps included: master, origin, orientation and placement status
proc layout_facts::cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# the supply grid's special wires, shape by shape
proc layout_facts::special_wires {block} {
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return $shapes
}

# layer of a wire shape, a via by its top layer
proc layout_facts::shape_layer {shape} {
  if {![$shape isVia]} { return [$shape getTechLayer] }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  return [$via getTopLayer]
}

# shapes of a net's signal wire by layer name, vias by their own name
proc layout_facts::wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend shapes [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# signal wires of every net, for telling which nets the router changed
proc layout_facts::signal_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set wires [$net getName] [wire_shapes $net]
  }
  return $wires
}

# signal nets with a wire or via at or above the given layer
proc layout_facts::nets_at_or_above {block layer_name} {
  set floor [[[$block getTech] findLayer $layer_name] getNumber]
  set found {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[[shape_layer $shape] getNumber] >= $floor} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}
