Run p3: the placed netlist proved equal to the RTL
==================================================

The RTL of commit dca1944, with the working tree's edit of ``mce_interp.sv``, went through synthesis,
floorplan and placement as in run p2, and the equivalence check then proved the placed netlist equal to
the RTL. Every earlier attempt had been stopped unfinished after six minutes or more.

Cause and fix
-------------

The earlier job lacked two things that the synthesis run asks for. The hints folder of the run states in
its first lines that the job needs ``clock_gates: as_enables``, since synthesis infers clock gates on wide
enables, and without that key the checker has to find the gated registers on its own. The reference also
holds x where the RTL reads past the end of an array (seven findings of kind ``x``, among them
``u_list.best64`` and ``u_decide.info_addr``), which calls for ``golden_x: dont_care``.

The check now takes the keys from ``hints.lec`` itself, switches to ``dont_care`` only where the findings
name x, and reads its sources from the copy that synthesis read, so that a landing RTL edit can't part the
reference from the netlist. It runs in the resolved build folder with its inputs one folder below.

Figures
-------

=========================== ===============
Figure                      p3
=========================== ===============
Cells after synthesis       105,374
Cells after placement       117,502
SLVT cells after placement  10.9%
Cell area (um2)             18,275
Die (um)                    260.5 x 162.8
Utilization after placement 64.1%
Setup WNS, SS (ps)          -363.4
Setup TNS, SS (ps)          -77,267
Hold WNS (ps)               -9.7
Equivalence                 EQUIVALENT, 63 s
=========================== ===============

The verdict line reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0;
    ... golden_x: dont_care ...; control_rule: off ...; clock_gates: as_enables ...; boxes, compared at
    their pins alone: 10

It compared 1,623 points (744 outputs, 876 SRAM pins) with scan_en and scan_mode held at 0, on six
threads. The first CI run on a clean clone (run p6, commit 6ad3a72) proved its own placed netlist in
60 s.

A bad input
-----------

The same job on a copy of the netlist with one AND2 of ``u_ahb`` turned into an OR2 ended with exit 2
(no relation between the registers found) after 1,245 s. The check counts only exit 0 as a pass, so that
run fails, as it should. It did not end with exit 1 and a counterexample, so the check tells that the
netlist is wrong only by the missing proof.

Not checked
-----------

Glitches on clocks and resets and the crossings between core_clk and hclk are outside this proof
(``control_rule: off``). The two above-row SRAMs that synthesis drops (``u_list.u_above1`` and
``u_above2``) are missing on both sides, so the proof says nothing about them.
