# ==============================================================================
#  pins.tcl  Pins by interface and edge
# ==============================================================================

source flow/stage.tcl

set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set end [expr {$width * $::env(PIN_END_SHARE)}]
set middle [expr {$height / 2.0}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ------------------------------------------------------------------------------
#  Streams
# ------------------------------------------------------------------------------

# front end, to the north, west end
set_io_pin_constraint -pin_names [port_names {s_axis_*}] \
  -region top:0-[format %.2f $end]

# demapper, to the south, east end
set_io_pin_constraint -pin_names [port_names {m_axis_*}] \
  -region bottom:[format %.2f [expr {$width - $end}]]-[format %.2f $width]

# ------------------------------------------------------------------------------
#  West edge
# ------------------------------------------------------------------------------

# sample clock and reset, mid-height
set span $::env(PIN_MIDDLE_SPAN)
set_io_pin_constraint -pin_names [port_names {clk_smp rst_smp_n}] \
  -region left:[format %.2f [expr {$middle - $span / 2.0}]]-[format %.2f [expr {$middle + $span / 2.0}]]

# AHB-Lite and its clock and reset, north half
set_io_pin_constraint -pin_names [port_names {hclk hresetn ahb_* irq}] \
  -region left:[format %.2f [expr {$middle + $span}]]-[format %.2f $height]

# test ports, south half
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] \
  -region left:0-[format %.2f [expr {$middle - $span}]]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 20

save_stage
