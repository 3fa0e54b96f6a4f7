# release 3.0: release 2.1 in the derivative's narrow slot, north-south 1.3 times west-east at the
# same area, so the table rows pass north and south of the buffer block
set die_width 151.20
set die_height 196.56
set rows_over_buffer 1
set buffer_clearance 10.0
set pin_script narrow/pins.tcl
