.. ===========================================================================
.. 001-coeff-sets.rst  Choice of the number of coefficient sets
.. ===========================================================================

001 Coefficient sets
====================

The first synthesis was made at the planned ``COEFF_SETS`` = 8, with the
functional constraints read in full and registers kept. It gave 31,231
cells (30,277 without buffers and ties), 6,551 registers and 556,224 um2
of standard-cell area at the slow corner.

The design was then taken through the floorplan, scan insertion and
placement with timing repair at three values of the parameter, each on its
own outline from the 46% rule. The placed cell count includes the scan
enable tree and the repair buffers.

The table gives the placed standard cells for each value.

==========  =====================
COEFF_SETS  Placed standard cells
==========  =====================
8           35,728
6           35,538
4           32,848
==========  =====================

Six sets save little, because a set index of ``(g * 6) >> 3`` still needs
the full eight-way selection of each lane's coefficients. Four sets come
nearest the planned 32,000 placed cells, so the block is built with
``COEFF_SETS`` = 4 and the gain codes are paired. The shadow and active sets
shrink from 1,440 to 720 registers.

Not run: a routed layout at 6 or 8 sets, so the effect of the choice on
congestion is not measured.
