place-2: placement at the 768-bit signature
===========================================

The same flow as place-1 (``make place``, six threads) on the RTL of commit
1e9b6f9, where ``SIG_BITS`` is 768 (run synth-1 chose it). It checked that the
smaller, non-power-of-two signature banks keep the placed timing and the SRAM
margins, and it is the placement that the landing test repeats.

.. image:: place-2/layout.png
   :width: 300

From ``build/tmob/reports/3_place_summary.rpt`` (SS with OCV and uncertainty,
scan flops and clock gates in, ideal clocks):

.. code-block:: text

   slow setup WNS 30.1 ps  TNS 0.0 ps  hold WNS 10.7 ps
   fast setup WNS 193.5 ps  TNS 0.0 ps  hold WNS -1.6 ps
   SRAM read worst slack 80.5 ps
   cells 52168 (taps and macros apart): 8056 flops, 6433 buffers, 4787 inverters, 163 clock gates, 32729 logic
   utilization 53.1% (cells, taps and macros over the core)
   flavour SL   3406 cells   6.5%

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (1,024 bits)
     - place-2 (768 bits)
   * - Standard cells after synthesis
     - 46,533
     - 50,254
   * - Setup WNS, SS (ps)
     - +3.2
     - +30.1
   * - Hold WNS, FF (ps), before the tree
     - -9.0
     - -1.6
   * - Worst SRAM read slack, SS (ps)
     - 158.6
     - 80.5
   * - Cells after placement (taps and macros apart)
     - 49,484
     - 52,168
   * - SLVT share
     - 4.4%
     - 6.5%
   * - Global-route estimate, overflow
     - 0
     - 0 (17.8% of tracks)
   * - Static IR drop, flow estimate (VDD / VSS)
     - 1.79% / 1.87%
     - 2.47% / 2.86% at 160 mW

The worst paths are again the reset-gated outputs (``core_reset_q`` to
``l2_commit_fail`` +30.1 ps) and the tag read through the way choice. The tag
read of way 0 into the spill's ``tag_corrected_event`` flop is the tightest SRAM
path, at 80.5 ps against the design review's 80 ps (finding 10): it meets the
margin with nothing to spare, and it is the path to watch after the clock tree.

The flow's own drop estimate rose to 2.86% on VSS, close to the 3% limit, with
every SRAM counted active. It is an estimate from the flow's default activity,
not the sign-off's workload, and the grid is not yet checked at sign-off.

Not checked here: hold after the tree, clock skew, routing, sign-off IR drop.
