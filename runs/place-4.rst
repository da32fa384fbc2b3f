place-4: the top with its placement checks and scan fixes
=========================================================

The top through detailed placement with the scripts of commit fe5f5e4, on the
netlist of synth-2 and the bank's views of route-2's placement.

The first try with the new placement checks stopped on 14,737 unconstrained
endpoints (scan_en had no input delay) and on the scan_out gate with no
supply. With scan_en at 500 ps in the flow's own mode the next try missed by
183 ps on the enable into the banks::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
     500.0  500.0 v input external delay
    ...
    -496.0  474.0   library setup time
            -183.0   slack (VIOLATED)

The bank's view asks 496 ps of setup at its scan_en pin, for the enable's
tree inside it. In functional mode the enable is held low and in shift mode
it has the 2.0 ns budget, so the flow's own mode now times it from the clock
edge alone. The top then placed with a WNS of +20.8 ps and TNS 0, and every
placement and floorplan check passed. The scan shift simulation shifted the
whole chain of 21,633 flops, the top's 14,729 and four times the bank's 1,726.
