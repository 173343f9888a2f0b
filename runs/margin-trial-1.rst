margin-trial-1: the margin ECO stage ahead of its route, on the frozen block's databases
======================================================================================

Trials of ``flow/scripts/margin_eco.tcl`` (its version of flow commit 857ce8f,
and earlier working copies where the table says so) in a scratch build folder, with
``MARGIN_PLACE_ONLY=1`` (the stage stops after its first round's legalized
database, ahead of the route) and once with ``MARGIN_ROUNDS=0`` (no round,
only the figures and reports). The kit-update level's routed database did not
exist in this session, so the trials took the frozen block's global-route
database (``build/tmob/5_1_grt.odb``, rebuilt in this session from the
committed flow) as the stage's input, with the installed kit, and a SPEF that
a scratch session wrote from the global router's parasitic estimate
(``estimate_parasitics -global_routing -spef_file``) in place of an
extraction. They show what the stage's steps do; none of their figures is a
figure of the block. One OpenROAD thread; the route, the extraction and the
rounds were not run.

.. image:: margin-trial-1/placed.png
   :width: 220
   :alt: the trial's legalized database with 16 delay cells

The picture is the last trial's legalized database (16 delay cells, too small
to see at this scale).

Figures before the stage
------------------------

As the stage reads them on that input (``margin_eco: before`` lines):
setup -4.2 ps at SS with 61 endpoints under 10 ps, hold +28.2 ps at SS and
+13.3 ps at FF with ``scan_en`` free, SRAM read 91.3 ps, no slew or capacitance
miss, 23 register clock pins over 60 ps at SS (the clock leaves that the timing
repair stage splits later), SLVT 8.3%, and +5.7 ps of hold at the worst input
port with ideal edges (``axi_wdata[3]``).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Settings
     - What the stage did
   * - defaults (goals 13 ps setup, 13 ps hold, 3 ps at the ports)
     - 80 setup endpoints under 13 ps; 131 swaps to a faster flavour of the
       same footprint brought every one to the goal in the stage's timing, with
       no resize; the legalizer moved nothing. No hold endpoint or port was
       under its goal. About 10 minutes for the setup step.
   * - hold target 15 ps, guard 8 ps
     - 6,502 endpoints under 23 ps; stopped by hand as too large a trial.
   * - hold target 8 ps, guard 6 ps (goals 14 ps, ports 6 ps), first version
     - ``remove_buffers`` on one rejected delay cell removed two buffers
       (RSZ-0026), and an SRAM input read -3.6 ps afterwards. Each rejection
       came from the block's worst hold, lowered because the net that fed the
       pin lost its parasitics in the timer on the change of its pins
       (design review 30). The stage now undoes a delay cell pin by pin, puts
       the net's extracted wire capacitance on it as a load, and leaves the
       block's worst hold to the round's extraction.
   * - the same, final version
     - 13 endpoints and 3 input ports (``axi_wdata[0]``, ``[3]``, ``[7]``)
       under their goals took one RVT ``BUFx2`` each, none undone; 28 nets
       lost their wires (none had any on this input, so all 64,489 signal nets
       were without wires).
   * - ``MARGIN_ROUNDS=0``
     - The reports: the functional mode at SS, in a session of its own with one
       corner loaded, read -4.1 ps of setup against the stage's -4.2 ps; the
       shift mode read the functional mode's hold (+28.2 ps at SS, +13.3 ps at
       FF). The summary's change count was overwritten by
       ``timing_summary.tcl``'s cell counts, fixed in flow commit
       b6d1b1b.

The final version's edits (``reports/x_margin_edits.rpt``, written by the
stage; the hold figures are the stage's estimates in ps at the worse corner):

.. code-block:: text

   1 | added | margin_hold_r123295 | - | BUFx2_ASAP7_75t_R | hold u_data_array.g_bank[0].u_check_sram.u_macro/wd_in[57] | 13.9 | 23.6
   1 | added | margin_hold_r123296 | - | BUFx2_ASAP7_75t_R | hold u_data_array.g_bank[0].g_word[4].u_data_sram.u_macro/wd_in[63] | 13.3 | 31.3
   1 | added | margin_hold_r123300 | - | BUFx2_ASAP7_75t_R | hold u_entry_state.summary_q[5]$_DFF_P_/SI | 14.0 | 25.6
   1 | added | margin_hold_r123304 | - | BUFx2_ASAP7_75t_R | hold u_data_array.g_bank[1].u_check_sram.u_macro/wd_in[47] | 4.1 | 23.6
   1 | added | margin_hold_r123305 | - | BUFx2_ASAP7_75t_R | hold u_data_array.g_bank[1].u_check_sram.u_macro/wd_in[33] | 3.2 | 22.1
   1 | added | margin_hold_r123306 | - | BUFx2_ASAP7_75t_R | hold u_data_array.g_bank[1].u_check_sram.u_macro/wd_in[57] | 3.8 | 22.7
   1 | added | margin_hold_r123308 | - | BUFx2_ASAP7_75t_R | input port axi_wdata[0] hold | 18.6 | 29.9
   1 | added | margin_hold_r123309 | - | BUFx2_ASAP7_75t_R | input port axi_wdata[3] hold | 18.7 | 30.0
   1 | added | margin_hold_r123310 | - | BUFx2_ASAP7_75t_R | input port axi_wdata[7] hold | 18.8 | 30.3
   (7 more lines like the first three)

The bank 1 check-SRAM inputs at 3 to 4 ps are the other loads of nets whose
bank 0 loads took a delay cell first: they read low because their nets had
lost their extracted wire delay (design review 30). On the extraction of a
round they would read close to their earlier 13.9 to 17.2 ps, so these cells
are the kind that the error can add.

On the frozen block's final database
------------------------------------

Late in the session the rebuilt frozen block reached its final database again
(``build/tmob/6_final.odb``, the same figures as route-timing-4: setup +2.8 ps,
hold +15.2 ps at SS and +4.2 ps at FF, SRAM read 101.2 ps, 62,438 cells). Two
more trials ran the stage ahead of its route on it, with its extraction
(``6_final.spef``) and the installed kit, in a scratch folder. This is the
routed, extracted block that the kit-update ECO starts from, but not the
kit-update level itself, whose route was still running.

The stage's own reading of that database equals sign-off's figures of
route-timing-4: setup +2.8 ps at SS (8 endpoints under 10 ps), hold +4.2 ps at
FF with ``scan_en`` free (11 endpoints under 10 ps), and -10.7 ps at the worst
input port with ideal edges, which is the frozen views' figure on
``scan_in[15]``.

- Setup: 16 endpoints under 13 ps, all brought to the goal by 14 swaps to a
  faster flavour, with no resize.
- Hold: 46 endpoints under 13 ps in the first pass and 3 in the second. The
  first trial put 49 delay cells in and undid one in front of
  ``u_axi_regs.axi_rdata[2]``'s scan input, whose hold read 36.7 ps before the
  cell and 32.4 ps after it: that net runs from ``scan_in[15]`` across the
  block, and the timer lost its wire delay with the change (design review 30).
  The stage now keeps such a cell, alone for that round, and leaves it to the
  round's extraction; the second trial kept it (50 delay cells) and left
  ``scan_in[15]`` 18.0 ps short of its goal in the stage's estimate, against
  37.9 ps before.
- Route: 94 nets lost their wires, and with the new cells' nets 136 nets were
  left to route, against 64,503 in the timing repair stage's route.
- Each trial took about 17 minutes on one thread ahead of the route.

Shift-mode reading of run route-timing-4
----------------------------------------

Scratch sessions on the floorplan database with the shift constraints found no
path to or from a register behind a clock gate ("No paths found"), against
timed paths in the functional mode; the 163 clock gates' SE pins are on
``scan_en``. On the tree database, ``u_spill.data_q[210]`` and
``u_spill.data_write_data[210]`` are both clocked through gate copies
(``u_spill.u_input_gate.u_icg_copy_4``, ``u_spill.u_copy_gate.u_icg_copy_5``).
This is design review 28.

Port hold check
---------------

``scripts/port_hold.py`` on the views of the tree database (``views.tcl`` on
``4_cts.odb`` with placement-estimated parasitics, scratch) failed with 384
ports under 0 ps in the fast view (worst -10.7 ps at ``scan_in[4]``): the
ports had not yet had their hold repair at that stage. On copies of those
reports with every slack raised by 100 ps, ``make eco-port-hold`` passed and
``make eco-port-hold-selftest`` passed, its damaged copy failing with
``MISS axi_araddr[0] -1.0 ps``.
