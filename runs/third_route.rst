Third routed database
=====================

The third pass kept the placement of the second (see the record "Second routed database") and changed the clock
tree and routing stages (flow commit 1d09c20): each SRAM whose clock net was shared got a buffer of its own at
`A_CLK`, every read-data net whose register stood over 100 um from its pin got a buffer at the pin, the `scan_in`
ports were buffered, and the memory inputs were repaired to 0.15 ns of hold after the tree and 0.1 ns at global
route. It was routed and judged by sign-off's timing and layout groups only (`--only` with its own folder), since
the Metal1 rails still ran through the macros.

Flow figures
------------

=============================  ===========  ==========
stage (func, slow corner)      setup (ns)   hold (ns)
=============================  ===========  ==========
after the tree                 +0.323       +0.178
global route                   -0.038       +0.215
routed, our extraction         -0.058       +0.102
=============================  ===========  ==========

Global routing had no overflow, detailed routing ended with 0 violations and 0 antenna nets. Run times on 8
threads: tree and repairs 147 s, global route 844 s, detailed route 2093 s, fill and views 21 s, GDS 15 s. The memory
hold repair put 509 delay cells at the memory inputs after the tree (298, 150 and 61 in three rounds) and 28 at
global route.

Sign-off (timing and layout groups)
-----------------------------------

Passed: placement, grid, antenna, macros, clocks, routing. The capacitance, port-buffer and hold rows of the pending
list had nothing left under them::

    fail setup/func/slow_1p08V_125C: -0.094707 ns (at least 0), u_accum.u_acc_long.u_macro/A_DOUT[32] to
         u_accum.read_data_q[160]_reg/D; 3 of 8981 endpoints miss, by 0.2025 ns in all
    figures: setup_slack_ns=-0.094707 hold_slack_ns=0.005182

The worst path is the long accumulator bank's read: `A_CLK` is reached through 18 delay buffers that the tree put
on the macros' branch, then the new pin buffer (0.336 ns, driven over a 313 fF net), so the memory is clocked at
2.736 ns against 2.238 ns at the read register. The SRAM's access time at the slow corner is 6.79 ns of the 8.51 ns
period, which leaves the read path about 1.1 ns for wire, skew and the register's setup. The routed skew script
read 0.396 ns at `u_acc_short` (limit 0.3 ns): the new pin buffer made the memories late after routing.

What the paths show
-------------------

The memories take their write inputs 0.9 ns after `A_CLK` at the slow corner and hold them to 1.05 ns, so every
short path into `A_DIN` needs delay cells, and the cells sit at the pin, on the long write paths too. Clocking a
memory earlier therefore shortens the read path's requirement by the same amount and takes as much hold delay off
its write pins as it takes setup time from them. The next pass leads each memory's clock: its pin moves up its
branch of the tree, one buffer at a time, until its read registers are clocked up to 0.1 to 0.2 ns after it.

A fourth pass on the same placement (the third without the pin buffer) reached global route at -0.058 ns and was
stopped in detailed routing by the end of the session; it is not judged.
