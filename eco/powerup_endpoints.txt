# ----------------------------------------------------------------------
# powerup_endpoints.txt : pins whose fan-in the mend rebuilds
# ----------------------------------------------------------------------

# instance                      input pins
u_clock_reset.divider_q         D
u_pll                           enable fb_div[*] bw_sel[*]
