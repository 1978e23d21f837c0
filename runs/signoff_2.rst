Port buffers, limits and via resistance
=======================================

After the first sign-off run we changed two things and judged each layout with
``signoff run --only`` on the checks concerned (electrical, slack, clocks, routing).

Second layout. Global routing repaired slew and load with 15% in hand, and the ECO stage ran
on limit violations too. The six slew and load misses were gone, but two faults showed that the
first run's summary had hidden or that the change brought::

    fail port_buffers: 152 ports meet logic with no buffer or pad between: aresetn, mem_rd_data[0], ...
    fail hold/func/fast_1p32V_m40C: -0.043411 ns (at least 0), u_regs/u_axi/tbl_sel[1]$_DFFE_PP_/Q
         to u_od/u_table_g/u_ram/A_MEN; 1 of 15615 endpoints miss

The port buffers had failed in the first run as well (144 ports). Synthesis buffers only some
ports, and nothing in the flow buffered the others. The clock-tree stage now runs buffer_ports,
inserts buffers one by one on the inputs that it leaves out (scan_mode and scan_en under case
analysis, and the resets), and marks the port nets dont_touch. Without that mark a later repair
moved the reset pin of the TAP's tdo register ahead of the trst_n buffer.

The hold miss came from the extraction. The flow's session had sourced the platform's RC file for
the estimates, which sets the via resistance in the database to 0.002 ohm, while sign-off takes the
technology LEF's 20 ohm per cut. The clock tree to the table SRAM then looked 77 ps earlier in the
flow than at sign-off (0.872 ns against 0.949 ns at the fast corner), and the flow showed +0.064 ns
where sign-off found -0.043 ns. The extraction stage now sets every layer's resistance from the
technology LEF, and the ECO stage repairs hold to 0.12 ns whenever it is under 0.08 ns.

Third layout, with both fixes::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
    pass slack   setup_slack_ns=0.40432 hold_slack_ns=0.032361
    pass clocks, routing

The dont_touch mark on the port nets followed from the trst_n miss. Setup fell from +0.700 to
+0.404 ns because the output buffers sit on port paths whose budgets leave 3.4 ns of the period
outside. The buffers also raised global-route overflow at the decoder's channel mouths, which the
global-route record follows up.

=======================  =============  =============  =============
figure                   first layout   second         third
=======================  =============  =============  =============
setup (sign-off)         +0.700 ns      not recorded   +0.404 ns
hold (sign-off)          +0.059 ns      -0.043 ns      +0.032 ns
slew and load misses     6              0              0
ports without a buffer   144            152            1
=======================  =============  =============  =============
