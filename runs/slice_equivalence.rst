Slice at the current RTL: placement, views and equivalence (slice-5)
====================================================================

The slice was synthesized and placed by the flow's content-keyed stages from
the RTL of 19:58 (a change in ``slice_control``). The placement gave the same
figures at six and eight threads, so the thread count is not part of a
stage's key.

Placement
---------

=============================  ==================================
Item                           Figure
=============================  ==================================
Setup WNS, TNS                 -71.7 ps, -3,816.1 ps
Hold WNS (ideal clocks)        -4.0 ps
Placed instances               42,375 (39,890 cells, 8 SRAMs, 2,477 taps)
Design area                    11,418 um2 (72% of the core)
Die (from the abstract)        162.432 x 101.520 um
=============================  ==================================

The RTL of 19:10 had placed with +9.3 ps and 42,405 instances. A later run
(slice-6, with the RTL and flow constraints of 21:05, which bound
``scan_en`` at half the shift period) placed with +5.3 ps, TNS 0, hold
-4.8 ps and 40,143 instances; its views are the ones the top reads now, and
its equivalence was not run. The worst
path now starts at ``scan_en``, which the flow constraints time as a data
input with 60% of the period outside::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_control.st_err$_DFFE_PP_
                             -71.7   slack (VIOLATED)

Views
-----

The abstract and the Liberty views at SS, TT and FF were written from the
slice-5 placement (and again from slice-6), one corner a session, from the
flow constraints without their driving cells. Each view has its own
clock-to-output, for example ``rd_rsp_valid`` at the smallest load in the
slice-5 views:

=======  ===================
Corner   Clock to rd_rsp_valid
=======  ===================
SS       163.4 ps
TT       110.4 ps
FF       80.9 ps
=======  ===================

The SRAM has a typical view only, so these arcs are estimates.

Equivalence
-----------

The check compares the netlist of the placed database (scan flops, twelve
stitched chains and the repair's buffers, without taps) with the RTL, with
``scan_en`` held at 0 and the scan outputs taken off both sides.

=======  =====================================  ===========  ===================================
Try      Job                                    Time         Result
=======  =====================================  ===========  ===================================
1        no reset named                         847 s        no answer (exit 2): no relation
                                                             found between the registers
2        reset rst_n = 0 for 4 cycles           1,291 s      no answer (exit 2): search budget
                                                             used up, registers without reset
                                                             left unset
3        as 2, registers without reset taken    1,274 s      no answer (exit 2), as try 2
         as chosen after the reset
=======  =====================================  ===========  ===================================

Both tries reported 5,971 points that differ under a pairing of registers by
name or behaviour, the SRAM pins of bank 0 among them, but found no trace in
which a port differs, and left 40,555 compare points undecided. Try 1 added
that without a reset the netlist may start in a state that the RTL lacks,
and try 2 that the reset leaves registers unset. Try 3 showed that a looser
start for those registers does not help, so the flow keeps the default. None
is a pass, so the placed slice's equivalence stays unproven.

Two leads are left. The checker names the bank wrappers' gating of the
SRAM's enables (``u_banks.g_bank[0].u_sram``) and the read response's error
flop as suspects, and it reports 184 registers of the reference without a
partner in the netlist (unnamed words, such as ``_15158_[40]``), which a
pairing by name cannot place. The synthesized netlist, before scan and
placement, was not checked alone, which would tell whether the difficulty
lies in synthesis or in the layout's changes.

The proof in CI (slice-10)
--------------------------

Slice-10 is the placement of the current RTL that CI makes (setup WNS
+14.4 ps, TNS 0, hold -1.8 ps with ideal clocks, 40,229 instances, 71% of
the core). Its netlist was checked again with the job of try 2, and with
``test_mode`` held at 0 beside ``scan_en``.

The verbose log of the check showed where the search stops. Every register
of the netlist pairs by name with its RTL register through the synthesis
stages, so the names were never the trouble. The search was refuted at its
first link, at the data pin of the first bank queue's head register
(``g_queue[0].u_queue.head``; the log lines are in ``tools/README.rst``).
That register loads ``store[read_ptr]``, and the store holds 7 entries, so
an index of 7 reads past its end. The RTL gives x there, and synthesis picks
any value. No state after a reset reaches it, since both pointers restart
at 0 and wrap at 6, but the check had to prove that, and it took the x as a
value that the netlist must match whatever it is. The reference has more
such x, in the default arms of multiplexers that no select reaches.

The fix takes an x of the reference as any value, which is what the RTL
means by it. Nothing else in the job changed: every output but the scan
outputs is compared, and only ``scan_en`` and ``test_mode`` are held, at 0.
The options and the check's own lines are in ``tools/README.rst``.

=======  ======================================  ========  =================================
Try      Job                                     Time      Result
=======  ======================================  ========  =================================
4        as 2, with ``test_mode`` held at 0      240 s     no answer (exit 2): search budget
         (300 s budget, four threads)                      used up, 40,555 points undecided
5        registers paired one to one             167 s     no answer (exit 2): 879 points
                                                           differ under pairing by name, and
                                                           the check names registers that
                                                           no name pairs
6        both sides compared only after the      26 s      not equivalent (exit 1): the
         reset, registers without reset unseen             RTL's drain port register
                                                           (``u_drain.port``) shows its
                                                           power-up value on ``drain_addr``
                                                           after the reset, which that form
                                                           does not allow
7        as 4, the reference's x taken as any    16 s      equivalent (exit 0)
         value
8        as 7, on a copy of the netlist with     55 s      not equivalent (exit 1), a
         one inverter made a buffer                        difference on ``rd_rsp_err``
=======  ======================================  ========  =================================

In try 8 the inverter between the output of ``u_read.rd_rsp_err`` and its
output buffer became a buffer, by a script outside the project. CI's step
``ci-equiv`` now passes in about 12 s at four threads, against no answer
after 995 s before, so its row leaves ``signoff/pending``.

Not checked: the routed netlist (clock tree and hold buffers) and the top,
which CI does not ask for; a proof that keeps the reference's x as values
that the netlist must match.
