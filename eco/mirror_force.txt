# Registers whose next state the random patterns could not tell from the
# released one, so that the patch left their fan-in alone. Sign-off's
# equivalence check named them (runs mirror-signoff-1 and reset-signoff-1): the AHB slave's state
# and response registers see the decode of offset 0x28, which a random address
# almost never hits, and one column bit of the fold depends on a rare
# combination of level size and tile width. The write strobe sees the
# transfer held in the fabric reset's last cycle, which the patterns did not
# reach. Their whole fan-in is rebuilt.
u_ahb.fabric_write
u_ahb.hreadyout
u_ahb.hresp
u_ahb.state[0]
u_core.u_addrgen.rb_column[69]
