.. ==============================================================================
.. r25_mutant_proofs.rst
.. Equivalence proofs of surviving mutants
.. ==============================================================================

R25 Proofs of the surviving mutants
===================================

The sign-off mutant check was run again on the RTL of commit 80560c6 and gave
the figures of run r20, with the same seven survivors::

   all      pass  86.667 % (at least 85), 26 of 30 caught (6 others proved equivalent)
   control  pass  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Run r23 argued by hand that survivors 2, 24, 93, 94 and 103, all in
``mesh_interp``, change no output. Each of them is now written as a patch of
``mesh_interp.sv`` and proved with the equivalence checker against the
unmutated RTL. The places in the check's list match those of run r23 (lines
474, 206, 496, 824 and 361). Survivor 2 is the row kind compare of the case
statement with bit 1 of ``head_kind`` stuck at 0, in the logic of
``token_line_index`` alone. A row word then takes the index of the default
item, and the patch writes it that way.

Method
------

The arguments of run r23 rest on invariants of reachable states, such as
``column_sent_q`` implying a counted fetch, so every proof is sequential. Both
designs start from a reset and are compared on their pins in every cycle, with
registers free rather than paired. The checker needs a netlist on one side, so
each scope is synthesized once without a mutant. The mutant RTL and the
unmutated RTL are both proved equal to that netlist under the same claim,
which proves the mutant equal to the original from reset. The mesh SRAM and
the bank SRAMs are compared at their pins, with free contents. At the
``wrp_core`` pins the proofs hold TEST_MODE and SCAN_EN at 0 and cover all
three clocks from an RST_N reset.

Results
-------

Survivors 24, 93 and 103 are equal at the ``mesh_interp`` pins. Survivors 94
and 2 are not, and the checker found a difference there at ``pix_v`` in step
40 of its trace and at ``line_end_index`` in step 62. Both are expected.
Mutant 94 reloads ``pix_v`` in phases 1 and 2, and mutant 2 changes
``line_end_index`` while ``line_end`` is low. The proofs below show that
neither reaches the core pins in functional mode, so neither gives a test for
the bench, which sees only the chip pins.

Mutant 94 was then proved at the ``wrp_core`` pins, where the splat reads
``pix_v`` only through its clock gate, in phase 0 and with ``pix_valid``.
Mutant 2 at the ``wrp_core`` pins stayed undecided after 900 s, after 2400 s,
and after 900 s with the banks, splat, video timing, FIFOs, input capture and
SPI slave as boxes. It is therefore proved in two steps. First, the
interpolator with ``line_end_index`` shown only while ``line_end`` is high
(``interp_observed``) is equal with and without the mutant. Second,
``wrp_core`` with ``mesh_interp`` as a box is equal to a copy in which the
normalizer gets ``line_end_index`` only under ``line_end``. The second proof
holds for any interpolator, so together they give the core with the mutant
equal to the core without it. This joining step is an argument and is not a
checker run.

The proofs of run r25 are listed below. The times are wall times on three
CPUs of a shared machine.

.. table:: Mutant proofs (run r25)

   ======  ========================================  ===========================  =======  =====
   Number  Change                                    Pins compared                Verdict  Time
   ======  ========================================  ===========================  =======  =====
   24      ``column_sent_q`` stuck at 0 in           ``mesh_interp``              equal    7 s
           ``fetch_idle``
   93      pixel kind match stuck at 0 for           ``mesh_interp``              equal    60 s
           ``token_valid``
   103     ``cell_stage_q != 0`` stuck at 1 for      ``mesh_interp``              equal    117 s
           ``base_y_q``
   94      ``phase2`` stuck at 1 for ``pix_v_q``     ``wrp_core``, functional     equal    231 s
   2       row kind match never true for             ``mesh_interp``, index only  equal    64 s
           ``token_line_index``, first step          under ``line_end``
   2       second step, index masked by              ``wrp_core`` with            equal    6 s
           ``line_end`` at the normalizer            ``mesh_interp`` a box
   ======  ========================================  ===========================  =======  =====

Every proof is sequential from reset with free registers.

The four proofs of the unmutated RTL against the scope netlists took 2 to 7 s
each, and the whole target ``make mutant-proofs`` took 515 s. It stays out of
CI for that reason.

The target must also reject a mutant that the bench catches. Mutant 101 of
the check's list, where ``s3_abort_q`` takes 0 in place of ``s1_abort_q``, is
caught by the abort run of the bench. The checker finds it unequal at
``frame_abort`` in step 68 of its trace, in 6 s, and the target passes only on
that result. An undecided proof fails the target, which was seen with the proof
of mutant 94 cut to a budget of 20 s. The checker's own lines are kept in
``tools/logs/mutant_proofs.txt``.

Survivor 35
-----------

After the fix of review finding R18 (run r24), the sign-off check lists
survivor 35 at line 210 of ``vin_capture.sv``: the compare
``word_kind != KIND_MARKER`` inverted in the logic of ``carry_kind_q`` alone.
The patch ``m35_carry_kind_marker.patch`` therefore keeps the clear of
``carry_valid_q`` as written and gives ``carry_kind_q`` its own load condition
with the compare inverted. The check's bounded proof of it was undecided after
eight time frames.

The mutant changes only when ``carry_kind_q`` loads on a line start lost to a
full FIFO. With a pixel, frame or row word in the same cycle the mutant loads
it and the original does not, but ``carry_valid_q`` is cleared in both, and the
kind is not read again before its next load. With a blanking marker in the
same cycle the original loads it and the mutant does not. That case cannot be
reached from reset, because a marker needs ``rows_done_q``, and in the cycle
before it either DE falls or ``rows_done_q`` is already set, so no frame or
row word is pending to be lost.

The argument needs only the registers of the capture, so the proof runs at the
``vin_capture`` pins (scope ``vin``), from an RST_N reset of the PCLK_IN
domain, with every input free. Free ``fifo_ready`` and ``fifo_full`` cover any
behaviour of the input FIFO. Both the mutant and the unmutated capture were
proved equal to one synthesized netlist of ``vin_capture`` under the job
``mutant_vin.yaml``.

.. table:: Proof of survivor 35 (run r25)

   ======  ========================================  ===========================  =======  =====
   Number  Change                                    Pins compared                Verdict  Time
   ======  ========================================  ===========================  =======  =====
   35      marker compare inverted for               ``vin_capture``              equal    1 s
           ``carry_kind_q``
   ======  ========================================  ===========================  =======  =====

The unmutated capture took under 1 s against the same netlist. The bad case of
this scope, ``carry_clear_on_marker.patch``, applies the same inverted compare
to the clear of ``carry_valid_q`` as well. A carried kind is then kept after
the pixel that takes it, so the next pixel word of the line repeats the frame
or row kind. The checker found it unequal at ``fifo_word[24]`` in frame 10 of
its trace, in 1 s, and the target passes only on that result.

The whole target was run again with the scope added, on CPUs 12 to 14, and
ended with exit 0. Its figures before and after are listed below.

.. table:: Target ``make mutant-proofs`` before and after the vin scope

   ============================  ==========  ==========
   Figure                        Before      After
   ============================  ==========  ==========
   Proofs run                    11          14
   Bad cases found unequal       1 of 1      2 of 2
   Wall time                     515 s       535 s
   Survivors not yet proved      15, 35      15
   ============================  ==========  ==========

The checker's verdict lines for survivor 35 and its bad case, and the results
of this run, are kept in ``tools/logs/mutant_proofs.txt``.

Not proved
----------

The ``wrp_core`` proofs hold in functional mode only. With TEST_MODE free,
mutant 94 stayed undecided after 900 s. Under TEST_MODE the splat's input
registers load in every cycle, and the video pins are not specified in that
mode. Glitches on clocks and resets and the clock domain crossings are not
checked by these proofs. The differences found at the ``mesh_interp`` pins
were not replayed in simulation. Survivor 35 is proved at the ``vin_capture``
pins only. The rest of the chip sees the capture through those pins alone, so
it is equal at the chip pins too, but that step is an argument and not a
checker run. The difference of the bad case ``carry_clear_on_marker`` was not
replayed in simulation either. Survivor 15 was not part of this work. The
sign-off check was not run again and still lists all seven as survivors,
because its own proof is limited to about a minute on the whole chip, and its
bars are met either way.
