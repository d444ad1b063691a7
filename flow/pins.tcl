# ============================================================================
# pins.tcl
# Pin edges and ranges of the block
# ============================================================================

set block [ord::get_db_block]

# Names of the block's pins that start with one of the prefixes
proc pins_with_prefix {block prefixes} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 911 "No pin starts with $prefixes"
  }
  return [lsort -dictionary $names]
}

# Ranges in um along each edge, clear of the macros and their halos.
# The gradient stream enters west between the two stores, the label stream
# leaves east beside the readout, and the bus, clocks and resets come in
# north above the register block in the north-east corner.
set_io_pin_constraint -region left:200-880 \
  -pin_names [pins_with_prefix $block {s_axis_grad_}]

set_io_pin_constraint -region right:240-840 \
  -pin_names [pins_with_prefix $block {m_axis_label_}]

set_io_pin_constraint -region top:1400-1580 \
  -pin_names [pins_with_prefix $block {s_ahb_ irq hresetn clk_core hclk core_rst_n}]

set_io_pin_constraint -region bottom:1400-1580 \
  -pin_names [pins_with_prefix $block {scan_ test_mode}]
