Proof of the read_hit mutant
============================

Mutant 104 of the control group survives the release sign-off: ``read_hit``
of a histogram engine (``rtl/trk_hist_engine.sv``) without its reset. The
README argued that no test at the ports can see it. These runs tried to
prove that with the equivalence tool. The proof did not close at the block's
ports, and at the engine's own ports the tool found a difference, so the
mutant stays listed as a survivor.

Setup
-----

``make proof-read-hit`` (``tools/proofs.mk``) builds both designs from
copies under its build folder and never touches ``rtl/``:

- The mutant is ``rtl/trk_hist_engine.sv`` with the reset branch of
  ``read_hit`` removed and ``read_hit`` loaded from ``hit_accept`` at every
  edge, in all three engines. Read as word-level cells, the one difference
  is a register with an asynchronous reset turned into one without.
- The RTL is the reference. The mutant is synthesized, and synthesis proves
  its own steps.
- The SRAM macros are compared at their pins. Both designs get wrappers that
  tie address, data, mask and write enable of a deselected port to 0,
  because a deselected SRAM ignores them. Without the ties the first run
  failed at once on ``u_ram.u_macro.addr0[1]`` while the SRAM was idle
  (10 frames, 4 s), since the mutant's ``capture_bin`` then differs.
- Both designs start from ``rst_n`` held low for 6 clk_core cycles. After
  that, every input is free, ``rst_n`` included, so the reset can come again
  at any cycle. Registers without a reset, the mutant's ``read_hit`` among
  them, start at any value. ``test_mode`` and ``scan_en`` are held at 0.
- The x values of the RTL (a part-select of ``cfg_offset`` that synthesis
  cannot bound) may take any value in the mutant.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Unit and settings
     - Result
     - Time
   * - One engine, SRAM pins tied
     - not equivalent, at ``busy`` in frame 3648
     - 220 s
   * - Block, functional mode
     - no answer: several clocks, no relation found
     - 937 s of a 1200 s budget
   * - Block, with the checks of clock-domain crossings relaxed
     - no answer, no relation found
     - 1273 s of 1800 s
   * - Block, crossings relaxed, registers without a reset starting equal
       in both designs, and the mutant held to any value of the RTL's x
     - no answer, no relation found
     - 1221 s of 1500 s

The runs used 4 threads. The second block run is ``make proof-read-hit``,
and the first and last were made by hand with the settings shown. Each block
run ended without an answer. The tool found no relation between the
registers of the two designs and no run in which the designs part. The
points that it could not pair were the clear pins of the three ``read_hit``
registers, and 384 registers of the RTL stayed unknown.

What the engine run shows
-------------------------

In the witness, the reset ends at frame 4 and comes again at frame 3647,
after a photon was accepted. The RTL's ``read_hit`` is cleared as the reset
asserts, so its ``busy`` falls at once. The mutant keeps ``read_hit`` until
the next clock edge, so its ``busy`` stays high for the rest of that cycle.
The README's reasoning, that the value is overwritten at the first edge in
reset, leaves out ``busy``, which is a combinational output of the engine,
and ``capture_bin`` and ``capture_data``, which have no reset and load at
that edge when ``read_hit`` is 1 (the difference of the first run).

In the block, the engines' reset ``rst_dom_n`` comes from a register of the
reset sequencer, and ``busy`` feeds ``photon_busy``. Whether any register
that is out of reset sees ``photon_busy`` in that cycle was not proved.

Failing case
------------

``make proof-read-hit-fails`` runs the same proof on a mutant whose
``read_hit`` is stuck at 1, and passes only when the tool finds a
difference. It did, after 332 s: the designs part at ``s_axi_bresp[1]`` in
frame 30, and the tool named the mutated ``read_hit`` register as the
suspect. With the engines busy, ``pilot_locked`` is set and a write to the
pilot memory gets SLVERR. So the same setup finds, within minutes, a
``read_hit`` change that the ports show after the reset.

What failed or went unchecked
-----------------------------

- The proof at the block's ports did not close in three runs of 15 to 21
  minutes. The mutant stays a survivor, and the mutant check's bar is still
  met (19 of 20).
- Neither target is in ``make ci-checks`` or ``make signoff-checks``,
  because the proof does not pass.
- The scan mode was not covered (``test_mode`` and ``scan_en`` at 0).
- A first failing case, ``read_hit`` reset to 1, was stopped after three
  minutes without an answer and not run again. Its effect ends at the first
  edge after the reset, so the ports may never show it.
