signoff-1: first whole sign-off runs of both levels
====================================================

``signoff run`` ran whole on ``signoff/pcd_slice.toml`` and then on ``signoff/pcd_top.toml``, in all
three modes at SS, TT and FF, on the routed layouts that ``make route gds`` built at cc9a7be (scan
chains ending on reset registers, no port buffers, no repair in the test modes). The slice run took
32 minutes on 6 cores, the top run 82 minutes. The top run read the RTL and bench of the working tree,
in which the part-select rewrite of f2e9bda was already present, while its netlists came from the RTL
before it, so its function checks and its layout checks judged two slightly different RTL versions.
Both verdicts were SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - pcd_slice
     - pcd_top
   * - slack
     - hold in shift -22.5 ps SS, -28.4 TT, -33.8 FF (u_wsp.request_q to the BIST start
       synchronizer), output hold at serial_scan -3.0 ps FF
     - hold -0.3 to -2.1 ps FF in every mode (sym_ready[2] to a lane FIFO count), removal
       -0.8 ps FF in shift (tap_trst_n to the TAP)
   * - electrical
     - 8 ports without a buffer
     - 19 ports without a buffer
   * - gatesim
     - every run from the third random start and from all ones (lane FIFO overflow assertion at
       time zero); +test=tap on the final netlist from every start (serial scan pattern not found)
     - +test=tap on the final netlist (a credit in reset after the serial scan)
   * - rtl
     - 23 registers of u_lookup differ, 82 SRAM inputs undecided
     - passed
   * - mutants
     - could not start: the no-mutant run failed on the RTL as the check reads it
     - 24 of 30 caught (80%, at least 85%), control logic passed
   * - constrained
     - passed
     - scan_out[1], [3] ... [11] unconstrained in every mode
   * - ir
     - 0.57% VDD, 0.58% VSS (at most 0.6%)
     - 2.57% VDD, 2.67% VSS (at most 1.8%)
   * - levels
     - not applicable
     - failed, because the slice's run failed

Every other check passed at both levels, DRC and LVS included (0 router markers, 0 DRC markers in
the judged rules).

Causes and fixes
----------------

The shift-mode hold misses came from the flow, whose every stage loads the functional mode alone.
Three ECO sessions now repair the routed layout in shift, mbist and func, one mode a session. The
shift session read -20.8/-33.1 ps as sign-off did and mended it with 32 buffers. One session with
all three modes loaded read other slacks than sign-off (-85 ps on scan inputs) and was dropped. The
unbuffered ports got a BUFx4 each at placement; inputs under case analysis, which ``buffer_ports``
passes over, get one by ``insert_buffer``.

The gate-level failures lay in the bench. ``rst_n`` started low with no edge, so the reset
synchronizer kept its random state until the first clock edge and the lane FIFO's assertion fired at
once. The serial scan path of a slice, 11,491 scan flops with an inverted output each, returns the
pattern inverted. Reset edges were counted while ``scan_en`` was high, when the scan flops ignore
reset. All three were fixed in the bench (f367ee5) and the failing runs passed on a copy of the
routed slice netlist in the command's own gate-level build.

The mutant check's no-mutant failure came from three part-selects with a variable base on the
left-hand side, which the check's reading turns into shifts by a negative amount that Verilator then
evaluates wrongly. They were rewritten with constant part-selects (f2e9bda).

The top's IR drop is the drop from the bumps to the slice pins: each slice draws 141 mW at virus
power, 862 mW in all on 0.32 mm2. The M8 and M9 straps are 1.6 um wide every 10 um and the M7 straps
0.544 um every 10.8 um. No change was made in this pass, because no what-if analysis of the grid
was run. The unconstrained top scan outputs come from the slice's timing view, which is written from
the functional SDC, where the end of the second chain is held by case analysis, so the view has no
arc to scan_out[1]. The rtl check's differences lie in u_lookup registers whose next state the
equivalence checker proves equal to the RTL as synthesis reads it (817330c), so they point to a
difference between the two readings, which is not yet found.

Not run in this pass: flat timing on these layouts (it ran on the same routed layouts as a separate
step, see ebb2752), and the own IR sum, which needs both runs.
