# -----------------------------------------------------------------------------
# pins.tcl  block pins by edge and layer
# -----------------------------------------------------------------------------

# Port names matching a pattern, buses in bit order
proc toe_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
    if {![llength $found]} {
      utl::error FLW 901 "pins.tcl: no port matches $pattern"
    }
    foreach name [lsort -dictionary $found] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# One region for an interface, one ordered group for each bus in it
proc toe_pin_region {region groups} {
  set names {}
  foreach group $groups {
    set members [toe_port_names $group]
    lappend names {*}$members
    if {[llength $members] > 1} {
      set_io_pin_constraint -group -order -pin_names $members
    }
  }
  set_io_pin_constraint -pin_names $names -region $region
}

set die    [[ord::get_db_block] getDieArea]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set west_strip $::env(WEST_STRIP_UM)

# North edge, AXI channels from west to east
toe_pin_region [format "top:%.2f-%.2f" [expr {$west_strip + 20.0}] [expr {$width - 40.0}]] \
  {axi_aw* axi_w* axi_b* axi_ar* axi_r*}

# East edge, northern 700 um, with margin for the pin width at the low end
toe_pin_region [format "right:%.2f-%.2f" [expr {$height - 690.0}] [expr {$height - 20.0}]] \
  {phy_rx_data* {phy_rx_sop phy_rx_eop phy_rx_half phy_rx_valid phy_rx_ready} \
   phy_tx_data* {phy_tx_sop phy_tx_eop phy_tx_half phy_tx_valid phy_tx_ready phy_tx_credit phy_tx_init}}

# West edge, APB in the northern 100 um, above the macro column
# The APB slave follows its pins. Beside the column it sat in the west strip,
# which the clock tree reaches only around the macros, and its registers had
# the largest insertion of the block (2.94 ns). The pins are placed before the
# macros, so the band is a fixed height, within the 112 um that the column of
# west_column leaves at the top.
set apb_low [expr {$height - 100.0}]
toe_pin_region [format "left:%.2f-%.2f" $apb_low [expr {$height - 10.0}]] \
  {{pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr} apb_paddr* apb_pwdata* apb_prdata*}

# West edge, scan, test and reset controls and the interrupt below it
toe_pin_region [format "left:%.2f-%.2f" 200.0 [expr {$apb_low - 20.0}]] \
  {{rst_n irq test_mode scan_en} scan_in* scan_out*}

# Clock at the southwest corner, where the chip's clock buffer ends
set_io_pin_constraint -pin_names [toe_port_names clk] -region left:20-40

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
