Sizing of the PE array
======================

The number of PEs (``PE_COUNT``) is set so that the placed engine comes nearest 50,000 cells. Synthesis
was run at N = 12, 14 and 16 on the same RTL, with the parameter overridden in the synthesis script and
nowhere else::

   make sizing        # build/synth/sizing/N/summary.rpt, area.rpt, setup.rpt

Placement is expected to add about 5,400 cells: some 3,600 hold buffers at the SRAM inputs (about five
an input) and some 1,800 on scan paths and in the clock tree. Cell area leaves out the eight SRAMs
(7,911.7 um2). The worst setup slack is the synthesis timing report against the func SDC, with ideal clocks
and wires by fan-out only.

====  ==================  =========  ================  ===============  ==========  ================
N     Synthesized cells   Registers  Estimated placed  Cell area (um2)  SLVT share  Worst setup (ps)
====  ==================  =========  ================  ===============  ==========  ================
12    35,783              7,456      41,183            4,961.7          16.3%       +5.1
14    40,079              8,409      45,479            5,582.1          15.8%       -58.0
16    44,657              9,257      50,057            6,230.3          14.7%       -64.5
====  ==================  =========  ================  ===============  ==========  ================

Each PE adds 2,150 to 2,290 cells, against about 3,300 in the plan, so the array is smaller than
planned and N = 16 comes nearest, 57 cells over 50,000, where N = 14 falls 4,521 short. Scaling the
scan and clock tree share with the register count gives 50,492 at N = 16 and 45,709 at N = 14, which
leaves the choice unchanged.

Both netlists were also taken through the layout flow up to placement (``make place`` into a scratch
folder, before the clock tree and hold repair):

====  ==================  =====================================  ==========  ===========  ===========
N     Synthesized cells   Placed cells (taps and macros aside)   Tap cells   Utilization  Setup (SS)
====  ==================  =====================================  ==========  ===========  ===========
14    40,079              42,210                                 3,613       58%          +59.1 ps
16    44,657              45,796                                 3,709       58%          +71.3 ps
====  ==================  =====================================  ==========  ===========  ===========

With about 3,600 hold buffers and the clock tree still to come, N = 16 ends near 50,000 and N = 14 near
46,000.

**N = 16 is chosen**, and it is the default of ``PE_COUNT`` in ``rtl/phmm_engine.sv``. This is the plan's N, although the design review feared that 16 would overshoot. It would at the plan's 3,300 cells a PE, but not at the 2,200 measured here.

Timing at synthesis
-------------------

The synthesis estimate of the layout, which counts wires, the clock tree and port buffers with a 10% late
derate on paths between registers, met 1,250 ps at every N, with 3, 0 and 18 ps to spare at N = 12, 14
and 16 (``tools/logs/sizing.log``).

At N = 16 the worst path in the timing report ends in ``gen_pe[9].u_pe.transition_q[4]`` (-64.5 ps), and
the worst D loop ends in ``gen_pe[5].u_pe.delete_q[10]`` (-54.8 ps). The D loop and the M and I updates
(``insert_q``, ``match_q``, ``match_go_q``, ``transition_q``) now lie within 30 ps of each other, so the
D loop alone no longer sets the clock.

SLVT was compared with an LVT-only run of the same RTL at N = 14:

============  ======  ==========  ================  ===================
Cells         Count   SLVT share  Worst setup (ps)  Layout estimate
============  ======  ==========  ================  ===================
LVT           40,974  0%          -28.8             met by 7 ps
LVT and SLVT  40,079  15.8%       -58.0             met by 0 ps
============  ======  ==========  ================  ===================

Here synthesis spends SLVT on area rather than slack, with 895 cells fewer and no gain in the report. LVT
and SLVT stay the default, and ``make -B synth SYNTH_VTS=LVT`` gives the LVT-only netlist, so the choice can be
made on placed timing. The share stays under the 28% limit at every N, and synthesis stops with an error
above it.

Open points
-----------

The placed counts after the clock tree and hold repair are not measured yet. The RTL was still being
edited while these runs were made, so the figures hold for the RTL whose hashes are in
``build/synth/rtl.sha256``. SLVT is spread over every unit by synthesis and not kept to the D loop.
