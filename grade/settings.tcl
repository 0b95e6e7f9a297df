# 1.25 GHz grade layout settings

# Power grid: M5, M7 and M8 straps at half the pitch of 1.0, for the grade's current
# The M9 stripes are the supply pins and stay as they are; M5 to M8 lie under the abstract's obstruction. At 1.0's
# pitch the cells at the row ends beside the banks hang on up to 4 um of rail from the nearest M5 strap.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.30}
set m7_strap {width 0.544 spacing 0.32 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}

# Global placement: port buffers beside their pins, so that the timing model's pin loads match the port nets
set port_buffers_at_pins 1

# Timing ECO: hold under 5 ps counts as failing
# Hold at FF moved by up to 2 ps between the ECO's extraction and the finish's, and by 1.5 ps more to sign-off.
set eco_hold_floor 5
