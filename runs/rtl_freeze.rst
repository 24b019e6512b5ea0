RTL freeze
==========

The RTL was frozen at commit a3c9105 (the `rtl/` tree 0f37cf56dd in the runs table), OVERSAMPLE = 3, latency 27
`clk` cycles. Later commits changed `rtl/` for timing and sink counts (a1903ca, 6719598 and 0fea011), for the
revision field and reserved STATUS bits on tie cells (6f3755d) and for the apply request kept through `hresetn`
(release 2.2).

Why the first timing miss called for no RTL change
--------------------------------------------------

The first full sign-off run (record "First full sign-off run") missed setup by 0.962 ns at the accumulator's
three-input add. The second and third passes kept this RTL and changed only the clock tree and routing stages; the
third (record "Third routed database") left that path off the list of the five worst in its group, all of which are
the long bank's read, from `A_DOUT` to `read_data_q`, where the memory was clocked 0.5 ns after its read registers.
That miss is one of clock placement, not of logic depth, so no RTL change was called for. The bench, a review and the
mutant runs call for none either: all eleven bench runs pass, and the surviving mutants are listed in the README as
weaknesses of the bench, not of the design.

Coverage at freeze
------------------

Sign-off's `coverage` check on this RTL: 905 of 905 lines and 264 of 265 branches (100% and 99.6%), against 90% for
each. CI runs the check (`signoff run ... --only lock,design,bench,coverage,mutants`) on every run.

Outline at freeze
-----------------

From the floorplan stage of flow commit 488d340 (`build/flow/logs/floorplan.log`)::

    outline: die 2431.20 x 1224.72 um, core 2411.04 x 1202.04 um, cells 785368 um2, macros 750512 um2, utilization 53.0%

=========  ==============  ===========  ================
outline    width (um)      height (um)  area (um2)
=========  ==============  ===========  ================
die        2431.20         1224.72      2,977,539
core       2411.04         1202.04      2,898,166
=========  ==============  ===========  ================

The core is 2.006:1 and the starting utilization 53.0%. The rows are cut 12 um short of each of the five macros.

After freeze, an RTL change needs a reason from a report, a review or a failing test, named in its commit and in
the runs table.
