Flat timing's unconstrained endpoints
=====================================

Flat timing of release 1.0 passed every mode and corner but printed two
notes that sign-off's top run does not show::

   note func slow: 10 unconstrained endpoints (see check_setup.rpt)
   note scan_shift slow: 6 unconstrained endpoints (see check_setup.rpt)

The same counts stood at fast. The endpoints were only counted, so a new
one would have passed unnoticed. Run 025 finds the cause of each, and flat
timing now fails on any unconstrained endpoint that is not listed with its
reason. The SDCs of release 1.0 are unchanged.

Cause
-----

``check_setup`` in OpenSTA counts a setup check as unconstrained when no
clocked arrival reaches it, even where a ``set_max_delay`` from an input
port bounds every path into it. All 16 endpoints are of that kind. The
paths were traced in a session of ``scripts/flat_timing.tcl`` on the
release databases at the slow corner with four threads.

In ``func`` each endpoint is the first flop of one of the ten scan chains.
Its only path starts at a ``scan_in`` port, which has no input delay in
that mode and is bounded by ``set_max_delay 1111 -ignore_clock_latency``,
with hold cut. For example::

   Startpoint: scan_in[8] (input port)
   Endpoint: u_lane_port_2.lane_in_data[0]$_DFF_P_
   Path Group: path delay
    110.5   data arrival time
   1111.0 1111.0   max_delay
    984.6   slack (MET)

In ``scan_shift`` the scan bypass of the two reset synchronizers takes
the synchronized resets straight from ``rst_n`` and ``presetn``, which the
mode bounds by ``set_max_delay 10000`` with hold cut. Registers and outputs
whose only input is a synchronized reset then see only the port. These
are ``apb_pready`` (assigned from the APB reset), the first stage of
``u_apb_alive_sync`` (the APB reset as data, the core reset as its
synchronous reset) and the lane reset copy in each lane port.

Sign-off reads the same SDC on the layout with the lanes as Liberty
cells. Its audit session of run 022 (``timing/MODE/SS/audit.tsv``, the SDC
read without its path exceptions) lists the same endpoints as
unconstrained, with ``u_lane_N/scan_in[0]`` and ``scan_in[1]`` in place of
the lane flops behind them. Its main session times them under the same
max delays (``sta.tsv``), and its ``constrained`` check reports ``0
endpoints are unconstrained`` in both modes, with the note ``timed by
set_max_delay alone, with no port budget: presetn, rst_n``. Flat timing
and sign-off therefore time the same endpoints, under the same bounds. The
lane's own sign-off times the lane flops against the lane's ``scan_in``
budget (func SS setup +485.2 and +503.3 ps, run 022).

Fix
---

No constraint was added to flat timing's session, because each endpoint
already carries the bound that sign-off applies. Instead,
``scripts/flat_timing.tcl`` writes ``unconstrained.tsv`` in each session
folder, with the start ports of every max path into each unconstrained
endpoint, whether a max delay bounds each of those paths, and the worst
slack. ``scripts/flat_timing.py`` holds that table against
``flow/common/flat_unconstrained.txt``, which lists each endpoint by mode
with its start ports and reason (``FLAT_UNCONSTRAINED`` in
``flow/common/flat.mk`` names another list). A session is in error when
an endpoint is not listed, when a listed one has an unbounded path or
other start ports, and when a listed one is no longer unconstrained.

==========  ===============================================  ====  ==============  ===================================  ==========  ============
mode        register or port                                 pin   start           reason                               flat, slow  sign-off, SS
==========  ===============================================  ====  ==============  ===================================  ==========  ============
func        ``u_lane_0/u_front.u_intake.beat_data[38]``      SI    scan_in[0]      chain 0 head, idle chain input       +810.2      +1,052.1
func        ``u_lane_0/u_back.u_burst_buffer.out_data[97]``  SI    scan_in[1]      chain 1 head, idle chain input       +791.4      +1,041.7
func        ``u_lane_1/u_front.u_intake.beat_data[38]``      SI    scan_in[2]      chain 2 head, idle chain input       +808.3      +1,068.4
func        ``u_lane_1/u_back.u_burst_buffer.out_data[97]``  SI    scan_in[3]      chain 3 head, idle chain input       +805.9      +1,076.2
func        ``u_lane_2/u_front.u_intake.beat_data[38]``      SI    scan_in[4]      chain 4 head, idle chain input       +894.7      +1,132.7
func        ``u_lane_2/u_back.u_burst_buffer.out_data[97]``  SI    scan_in[5]      chain 5 head, idle chain input       +908.0      +1,151.8
func        ``u_lane_3/u_front.u_intake.beat_data[38]``      SI    scan_in[6]      chain 6 head, idle chain input       +815.8      +1,055.9
func        ``u_lane_3/u_back.u_burst_buffer.out_data[97]``  SI    scan_in[7]      chain 7 head, idle chain input       +850.9      +1,096.0
func        ``u_lane_port_2.lane_in_data[0]``                SI    scan_in[8]      chain 8 head, idle chain input       +984.6      +984.6
func        ``u_apb_regs.staged_base[30]``                   SI    scan_in[9]      chain 9 head, idle chain input       +950.0      +950.0
scan_shift  ``apb_pready``                                   port  presetn         APB reset through the scan bypass    +7,748.2    +7,748.2
scan_shift  ``u_apb_alive_sync.stage1``                      D     presetn, rst_n  both resets through the scan bypass  +9,597.3    +9,597.3
scan_shift  ``u_lane_port_0.lane_rst_n``                     D     rst_n           core reset through the scan bypass   +9,522.5    +9,522.5
scan_shift  ``u_lane_port_1.lane_rst_n``                     D     rst_n           core reset through the scan bypass   +9,584.7    +9,584.7
scan_shift  ``u_lane_port_2.lane_rst_n``                     D     rst_n           core reset through the scan bypass   +9,635.2    +9,635.2
scan_shift  ``u_lane_port_3.lane_rst_n``                     D     rst_n           core reset through the scan bypass   +9,571.4    +9,571.4
==========  ===============================================  ====  ==============  ===================================  ==========  ============

Slack is in ps, flat timing's from run 025 and sign-off's from run 022.
Sign-off's slack for the lane flops is that at the lane's ``scan_in`` pin,
where the lane's Liberty view ends the path.

What was run
------------

``make flat-timing`` with the list and scripts of this run, on the release
databases in ``build`` (runs 021 and 022 are byte for byte equal there),
into a scratch folder outside the repository (``FLAT_DIR``), two sessions
at a time with two threads each:

============================ ================== ==================
figure                       run 022            run 025
============================ ================== ==================
func setup, slow             +34.0 ps           +34.0 ps
func hold, fast              +2.0 ps            +2.0 ps
scan_shift setup, slow       +821.7 ps          +821.7 ps
scan_shift hold, fast        +2.0 ps            +2.0 ps
unconstrained, func          10, counted        10, listed and bounded
unconstrained, scan_shift    6, counted         6, listed and bounded
result                       PASS               PASS
============================ ================== ==================

::

   note func slow: 10 unconstrained endpoints, all listed and bounded by a max delay, worst slack 791.4 ps (see unconstrained.tsv)
   note scan_shift slow: 6 unconstrained endpoints, all listed and bounded by a max delay, worst slack 7748.2 ps (see unconstrained.tsv)

Every other report of the four sessions is byte for byte that of release
1.0's flat timing, and the session logs differ only in ten more ``No
common period`` warnings in each ``func`` session.

The same run at the slow corner with a broken list, in which the line for
chain 0's head was removed and a line for
``u_lane_port_0.lane_in_valid`` D was added to ``scan_shift``, failed::

   ERROR func slow: unconstrained endpoint u_lane_0/u_front.u_intake.beat_data[38]$_DFF_P_/SI is not listed (paths from scan_in[0])
   ERROR scan_shift slow: listed endpoint u_lane_port_0.lane_in_valid$_DFF_P_/D is no longer unconstrained in scan_shift

``scripts/check_negatives.sh`` now runs ``flat_timing.py`` with a stand-in
for ``sta`` (``scripts/negatives/flat_sta.py``), which writes the sessions'
results from the committed list. It passes on the good case and fails on
an unlisted endpoint, a stale line and an unbounded listed endpoint. The
whole script passed in 30 s, run in a copy of the work tree because it
writes under ``build``.

Not checked
-----------

The judging code of sign-off's ``constrained`` check was not read, so its
acceptance of the bounded endpoints is inferred from its audit, its slack
table and its result. ``make ci`` and ``make signoff`` were not run.
Flat timing has no typical corner, and the list was not compared with
sign-off's audit by a script, only by reading run 022's files. The
bounds are read from at most 1,000 paths into each endpoint, which is
far more than the 16 endpoints have.
