set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_2_place"}]
set odb [expr {[info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "$::env(TOP_RESULTS)/$stage.odb"}]
set boxes [expr {[info exists ::env(IMAGE_BOXES)] ? $::env(IMAGE_BOXES) : "$::env(TOP_RESULTS)/images/$stage.boxes"}]
set pin_families {
  {^link_\w+_rx_} receive_link
  {^link_\w+_tx_} transmit_link
  {^grid_wr_} grid_write
  {^grid_rd_} grid_read
  {^(apb_|pclk|presetn)} apb
  {.} clock_reset_scan
}

# The partition's writer draws the top too.
source [file join [file dirname [info script]] .. hxe_face image.tcl]
