.. ===========================================================================
.. release.rst  Release notes of Tallapoosa-SRE 1.0
.. ===========================================================================

=================================
Tallapoosa-SRE 1.0 release notes
=================================

1 Release
=========

Release 1.0 of Tallapoosa-SRE is commit 5edb49c, tagged ``v1.0``.
It is the flat IHP SG13G2 hard macro described in the Tallapoosa-SRE
specification, built with ``COEFF_SETS`` = 4 at the frozen outline of
2,539.68 x 1,595.16 um. A clean checkout of that commit gave SIGNOFF PASS
from ``make signoff`` (run 011), with the project's own checks passing on
the same layout, and then passed the sign-off's release bars (run 012).
Both runs are recorded in the runs table.

2 Contents
==========

The release holds the sources and scripts from which every view is
rebuilt. No netlist, database, GDS, SPEF or log is committed.

==========================  ==================================================
Part                        Content
==========================  ==================================================
RTL                         13 SystemVerilog modules under ``rtl/``, with the
                            kit's 1024x64 SRAM in a wrapper
reference model             ``model/sre_model.py`` and its golden cases
testbench                   self-checking top-level bench with 12 runs,
                            among them the sustained workload and the reset
                            sweep between the clocks
constraints                 functional mode at 103 MHz and scan shift mode
                            at 25 MHz, with the port budgets of the
                            specification
layout flow                 synthesis and 15 layout stages, each saving its
                            database, with the floorplan, congestion, scan,
                            reset-state and clock checks of the project
hand-off views              built by ``make views`` as the README
                            lists them
documents                   specification, interface document, integration
                            notes, design review, freeze record and these
                            notes; the runs table and its records
==========================  ==================================================

3 Known weaknesses
==================

The following weaknesses are known at this release, each with its reason.

* Surviving mutants. Two of 30 mutants, and two of the 20 control
  mutants, survive each draw of the sign-off's mutant check. Over the draws
  made, ten different mutants survived: registers that are rewritten before
  they are read after every legal reset (``word_b`` of a strip slot,
  ``write_request``, ``lead_arrived``), AXI address and data registers
  loaded one edge early, which only a master that breaks the protocol
  could show, a pair age that counts on past the SKEW check, the inverted
  clock of the coefficient copy gate, the ``test_mode`` bypass of the
  register reset, and a preset of sample 1 that rewrites the same value.
* The RTL check's random compare points. 520 of the 18,965 compare points
  of the sign-off's RTL check, the products of the lanes' multipliers, rest
  on 20,000 random cycles and not on a proof. The equivalence check of the
  synthesized and the placed netlist against the RTL is a full proof.
* Reset sweep. Each run of ``+test=reset_sweep`` draws one random start
  state, and the sweep moves the assertion of each reset, not its release.
  A copy made while the core is disabled and overwritten by a core reset's
  reload cannot be seen at the ports.
* Ready bound after a core reset. The readies fall up to 5 ``clk`` cycles
  after ``rst_n`` is asserted, as the interface document now gives it; a
  transfer accepted in that time completes (design review, F6).
* Density. The kit's density rules on the filled GDS (run 010) fail on
  Activ, 30.5% over the die against 35% to 55% and 22.0% in the
  north-east window against 25%, and on TopMetal2 at 0%. No Activ can be
  drawn over the block's cells, and TopMetal2 belongs to the chip, so the
  chip's fill must bring both into range. Metal1 to TopMetal1 are within
  the window, Metal2 at the die's centre with 25.3% against 25%. The views'
  parasitics leave the fill out.
* Commit handshake in four states. Without a random start, a four-state
  simulation in which the core reset ends before the register reset begins
  leaves the commit toggles unknown; the reset-state check applies both
  resets together.

4 Not run
=========

The following items were not checked for this release.

* IR drop with the chip's grid. The static drop is computed with the
  block fed at each TopMetal1 pin.
* Glitch power. Power comes from a simulation without cell delays.
* Scan fault coverage. The chains are flushed by the scan shift check, but
  no fault simulation or pattern generation was run.
* Typical corner. The typical Liberty view and SPEF are estimates written
  for integration and are not signed off; sign-off times the slow and fast
  corners, and reports the typical one only as a figure.
* The extra rules of the kit's DRC deck, which the sign-off leaves out at a
  release of over 10,000 cells. They passed in runs 009 and 011.
