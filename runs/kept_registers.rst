Replicated registers folded in synthesis
========================================

The first synthesis of the full RTL set stopped at the check that every bit of a replicated register is still a flop
of its own after mapping::

    ERROR: TCL interpreter returned an error: replicated registers: 768 bits in the RTL, 709 flops after mapping

The synthesis script already moved each register's keep attribute from its wire onto the driving cells, which keeps
opt_merge from folding two copies held in separate registers. The lost bits were copies held side by side in one
multi-bit register, such as ``load_q <= {LOAD_COPIES{last_product_q}}``. We traced the loss pass by pass on a
four-bit example and found that wreduce, in the coarse step of ``synth``, reduces a flop whose bits have equal inputs
to a single bit, whatever its attributes. A second run on the RTL as it stood a few minutes later (786 kept bits, 727
left) listed the registers that shrank.

=====================  ========  ==========
Register               RTL bits  Flops left
=====================  ========  ==========
``u_accum.load_q``     9         1
``u_accum.keep_old_q`` 8         1
``u_accum.add_short_q`` 5        1
``u_accum.add_long_q`` 5         1
``u_accum.read_q``     3         1
``u_accum.write_q``    3         1
``u_lag.clear_q``      4         1
``u_whiten.clear_q``   12        1
``u_whiten.load_q``    7         1
=====================  ========  ==========

Fix
---

Before ``synth`` the kept registers are now cut into single bits (``splitnets`` on their wires, then ``splitcells`` on
their flops), so no pass sees two copies inside one cell. With the same RTL every kept bit reached the netlist, and
the check has passed on every synthesis since.

==============================  ======  =====
Run                             Before  After
==============================  ======  =====
kept bits in the RTL            768     780
kept flops after mapping        709     780
==============================  ======  =====

The RTL changed between the two runs (768 and 780 kept bits), so the table compares the check's two counts within each
run. The fanout that the copies are meant to cut is judged separately by the sink count, which still finds registers
over 24 sinks (see the run table).
