Run p34: make signoff from a clean clone of release 1.0
========================================================

Run p34 is ``make signoff`` at commit b750e33, the release commit of 1.0, in a clone made at that
commit with an empty build folder. ``make final`` ran the flow from the RTL to the final layout, six
threads, in 52 minutes (3,142 s), while run p35 ran beside it; ``make signoff`` then ran in the same
clone with no change of commit, redid no stage by the content stamps, and ran the own checks, the
whole ``signoff run signoff/mce.toml --record`` with eight tools at a time, and the views with their
checks, in 124 minutes, after run p35 had ended.

The flow gave the routed DEF, the final DEF and the final netlist of run p33 byte for byte, so every
stage repeated exactly at six threads; its stage figures and the ECO's record are run p33's:

.. code-block:: text

   before setup_slow 7.4 hold_slow 15.1 setup_fast 52.8 hold_fast -3.6 electrical 1
   cells changed 1290, nets routed again 2229
   after setup_slow 7.0 hold_slow 19.1 setup_fast 52.8 hold_fast 4.5 electrical 0

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 3646 s
   PASS  clocks       16 of 16 items passed, 6182 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=172.78 period_ns=0.694 setup_slack_ns=0.002844 hold_slack_ns=0.005625 ...
   SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check gave run p33's figures: setup +2.844 ps at SS on ``recon_in_data[4]`` into
``u_passthru.stage1_data[4]``, hold +5.625 ps at FF on ``scan_in[29]`` into a scan input, clock-pin
slew 32.495 ps at TT, port registers within 23.2, 25.3 and 27.0 ps of the mean, 172.78 mW, IR drop
2.003% on VDD and 1.895% on VSS, lines 99.355%, branches 98.886%, 26 of 30 mutants and 20 of 20 in
control logic, with the same four survivors. The ``runs/signoff.csv`` that ``--record`` wrote is the
committed file, unchanged.

Own checks and views
--------------------

Every own check of the RTL and the layout passed with run p33's figures: the four-state reset bench
(1,581 samples), 8,102 cycles per CTU, list turnaround 7 cycles, scan shift through all 40 chains,
11.2% SLVT, 62.0% utilization at floorplan, clock insertion and port-register spread at SS, TT and FF,
clock-pin slew 33.5 ps (``core_clk``) and 14.4 ps (``hclk``) at TT, and the reset drop, ``mot_ready``
285.4 ps after ``core_rst_n`` at SS, slack +28.6 ps.

The views built, byte for byte as in the main working copy (LEF, both Liberty models, netlist). The
pin order file equals the committed one, the pins check and every bad input passed, and the timing
comparison gave run p33's table at SS and FF. The summary's last lines:

.. code-block:: text

   OPEN  views_gds (see build/checks/signoff/views_gds.log)  (listed in signoff/pending)
   OPEN  views_timing.hold/SS/decoder_motion  (listed in signoff/pending)
   OPEN  views_timing.setup/SS/reference_cache  (listed in signoff/pending)
   make signoff: PASS

The twelve ``OPEN`` lines are the GDS check on the SRAMs' empty cells and the eleven timing-model items
of the pending list, which the release notes give with their reasons.
