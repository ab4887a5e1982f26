Top with local clock-gate clusters
==================================

Run 006 missed hold by 16.5 ps in ``func`` at FF and by 27.4 ps in
``scan_shift``, on shift steps into flops behind clock gates. The tree
builder takes the lanes' clock pins and all 40 clock gates of ``clk`` as
macro sinks, and grouped them four at a time over up to 285 um:

::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 285.1 um.

One gate, ``u_config_sync.u_copy_gate``, hung 167 um from its leaf buffer,
which then drove 50 fF, and the gate's flops were clocked 90 ps after
their neighbours. Repair at global route saw less of that wire than the
router laid.

Run 010 is run 006's flow with four changes: macro clusters within 40 um
(``-macro_clustering_max_diameter 40``), the ``scan_en`` tree built after
the clock tree (the lane's fix), the reorder that keeps each chain's head
net (46f6540), and the ``scan_out`` buffer of the stitch (30adcf9). It used
the lane release of run 005 and run 006's grid and bumps, so its drop is
not a figure of the new grid. Detailed routing took 62 minutes on eight
threads, with 0 markers.

Sign-off ran without drc, bench, coverage and mutants.

=====================  =====================  =====================
figure                 run 006                run 010
=====================  =====================  =====================
setup, func SS         +37.3 ps               +25.2 ps
hold, func FF          -16.5 ps, 8 ends       +0.1 ps
hold, func TT          -0.6 ps                +10.1 ps
hold, scan_shift FF    -27.4 ps, 10 ends      -10.9 ps, 1 end
hold buffers           1,708                  1,839
clock skew             --                     136 ps
structure, lvs,        fail (chain 9 cut)     pass
routing, constrained
electrical             fail (scan_out[9])     pass
crossings              fail (answer_q)        pass
macros                 fail (abstract)        pass
=====================  =====================  =====================

The one hold miss left is ``scan_in[9]`` into the first flop of chain 9:

::

   fail hold/scan_shift/TT: -0.011502 ns (at least 0), scan_in[9] to u_apb_regs.staged_base[28]$_SDFFE_PN0P_/SI; 1 of 8828 endpoints miss

The flow's SDC declared no hold requirement on the chain inputs, so repair
never saw this path. The flow now gives them the minimum input delays of
shift mode, where the flow reads -16 ps before repair. The ``func`` hold at
FF passes by 0.1 ps, which leaves no margin for flat timing.

Flat timing of run 010 with the lane of run 005, on sign-off's parasitics
and with no allowed loads, agrees with the top's own figures: ``func``
passes (setup +5.6 ps at slow, hold +0.1 ps at fast), and ``scan_shift``
misses hold at ``scan_in[9]`` only (-10.9 ps fast, -9.0 ps slow). The shift
simulation of the routed top passes all ten chains, chain 9 included.
