.. ===========================================================================
.. README.rst  Table of layout runs
.. ===========================================================================

Runs
====

Each row is one run of the flow. Slack figures are at the slow corner for
``clk`` in the functional mode, from the stage named, and hold is the worst
hold slack at the fast corner. A record of each run that decided something
is kept beside this table, with ``005-own-checks.rst`` for the project's
checks on bad inputs. ``signoff.csv`` holds the figures of the last run
recorded by the sign-off.

===  =======  =============  ========  ========  ======  ========  ===  ===========  =======================
Run  Commit   Stage reached  WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)   Record
===  =======  =============  ========  ========  ======  ========  ===  ===========  =======================
001  dd16151  placement      +1.387    0.0       n/a     n/a       n/a  556,224 (1)  001-coeff-sets.rst
002  9a28608  global route   +1.285    0.0       +0.100  2         n/a  n/a          002-south-gap.rst
003  3029800  detail route   +1.269    0.0       +0.122  0         0    1,984,696    003-first-route.rst
004  3029800  sign-off       +1.313    0.0       +0.124  0         0    1,985,214    004-first-signoff.rst
006  497ca21  sign-off       +1.293    0.0       +0.128  0         0    1,984,696    006-release-signoff.rst
007  c6ac85a  sign-off       +1.293    0.0       +0.128  0         0    1,984,696    007-final-signoff.rst
008  229af2e  sign-off (2)   +1.295    0.0       +0.108  0         0    1,979,392    008-hold-margin.rst
009  a26125e  sign-off       +1.295    0.0       +0.108  0         0    1,979,392    008-hold-margin.rst
010  41ad626  density (3)    n/a       n/a       n/a     n/a       3    1,979,392    010-density.rst
011  5edb49c  sign-off       +1.295    0.0       +0.108  0         0    1,979,392    011-release-signoff.rst
012  5edb49c  release        +1.295    0.0       +0.108  0         0    1,979,392    011-release-signoff.rst
013  288d819  final (4)      +1.232    0.0       +0.102  0         0    1,979,325    013-decap-fill.rst
014  288d819  sign-off       +1.295    0.0       +0.108  0         0    1,979,325    013-decap-fill.rst
015  288d819  density (3)    n/a       n/a       n/a     n/a       1    1,979,325    013-decap-fill.rst
016  8322449  sign-off       +1.295    0.0       +0.108  0         0    1,979,325    016-release-signoff.rst
017  8322449  release        +1.295    0.0       +0.108    0         0    1,979,325    016-release-signoff.rst
018  8322449  sign-off (5)   +1.295    0.0       +0.108    0         0    1,979,325    016-release-signoff.rst
019  f54e0b1  sign-off (6)   +1.386    0.0       +0.089  0         0    2,018,848    019-memory-test.rst
020  f54e0b1  sign-off (5)   +1.386    0.0       +0.089  0         0    2,018,848    019-memory-test.rst
021  4b46eed  sign-off       +1.386    0.0       +0.089  0         0    2,018,848    021-release-signoff.rst
022  4b46eed  release        +1.386    0.0       +0.089  0         0    2,018,848    021-release-signoff.rst
023  4b46eed  analysis (7)   n/a       n/a       n/a     n/a       n/a  2,018,848    023-power-analysis.rst
024  various  detail route   +1.413    0.0       +0.113  0         0    n/a          024-power-recovery.rst
025  68b78d9  sign-off (5)   +1.422    0.0       +0.111  0         0    1,991,594    025-power-release-layout.rst
026  c4986a8  sign-off       +1.422    0.0       +0.111  0         0    1,991,594    026-release-signoff.rst
027  c4986a8  release        +1.422    0.0       +0.111  0         0    1,991,594    026-release-signoff.rst
028  various  final (8)      +0.610    0.0       +0.115  n/a       0    n/a          028-eco-trials.rst
029  f2b3c2e  sign-off (5)   +0.853    0.0       +0.103  305 (9)   0    2,022,776    029-eco-release-layout.rst
030  81884b9  sign-off (5)   +1.422    0.0       +0.111  0         0    1,991,594    029-eco-release-layout.rst
031  various  final (10)     +0.579    0.0       +0.106  224 (9)   0    n/a          031-eco-second-round.rst
032  f7c2e54  sign-off (5)   +0.838    0.0       +0.120  224 (9)   0    2,015,334    032-eco-record.rst
033  0fd7c76  make signoff   +0.838    0.0       +0.120  224 (9)   0    2,015,334    033-clean-checkout.rst
034  0fd7c76  release        +0.838    0.0       +0.120  224 (9)   0    2,015,334    033-clean-checkout.rst
035  various  final (11)     +0.772    0.0       +0.111  246 (9)   0    n/a          035-eco-third-round.rst
036  92808bd  sign-off (5)   +0.939    0.0       +0.118  246 (9)   0    2,015,580    036-eco-record.rst
037  56b5fcb  make signoff   +0.939    0.0       +0.118  246 (9)   0    2,015,580    037-clean-checkout.rst
038  56b5fcb  release        +0.939    0.0       +0.118  246 (9)   0    2,015,580    037-clean-checkout.rst
039  085ee71  sign-off (5)   +0.939    0.0       +0.118  246 (9)   0    2,015,580    039-eco-metal2-fill.rst
040  5f83ce5  probes (12)    n/a       n/a       n/a     246 (9)   n/a  n/a          040-eco-congestion-probes.rst
041  57da247  make signoff   +0.939    0.0       +0.118  246 (9)   0    2,015,580    041-clean-checkout.rst
042  57da247  release        +0.939    0.0       +0.118  246 (9)   0    2,015,580    041-clean-checkout.rst
043  various  layout (13)    +0.868    0.0       +0.120  36 (9)    0    n/a          043-eco-fourth-round.rst
044  41c7003  sign-off (5)   +0.868    0.0       +0.120  36 (9)    0    2,012,011    044-eco-record.rst
045  3e63d8c  make signoff   +0.868    0.0       +0.120  36 (9)    0    2,012,011    045-clean-checkout.rst
046  3e63d8c  release        +0.868    0.0       +0.120  36 (9)    0    2,012,011    045-clean-checkout.rst
047  various  layout (14)    +1.216    0.0       +0.123  151 (9)   0    n/a          047-eco-commit-path.rst
048  d5e3cf9  sign-off (5)   +1.216    0.0       +0.123  151 (9)   0    2,014,847    048-eco-record.rst
===  =======  =============  ========  ========  ======  ========  ===  ===========  =======================

(1) standard-cell area after synthesis, ``COEFF_SETS`` = 8. The other areas
are cell and macro area of the layout. Runs 003 and 004 include working
changes of the layout flow made after the commit named. (2) the sign-off's
timing, electrical and layout checks only; run 009 is the complete
sign-off of the same layout with ``--record``. (3) the kit's DRC with its
density rules on the filled GDS; the three markers of run 010 are the
density of Activ and TopMetal2. (4) the flow's final stage, whose
extraction takes the metal fill as floating metal; the sign-off's
extraction leaves it out. (5) with ``--record``, which a release run does
not take, so that ``signoff.csv`` holds the figures of this layout. (6)
all checks passed but the record, whose figures moved with the memory
test's netlist; run 020 renewed them on the same layout. (7) the power
and cell analysis of run 021's sign-off output; no layout was built. Run
024 is six trial layouts taken to detailed routing, with the flow's slack
of the last, T6. (8) trial ECOs of release 1.4 on release 1.3's routed
database; the figures are the flow's with fill on the last trial, T9,
which run 029 signed off. Run 030 is release 1.3's level again, with
``--record``, on the same layout as run 025. (9) tracks over the adjusted
capacity of the ECO's incremental global route, all with free tracks.
(10) trial ECOs T10 to T14 on release 1.3's routed database; the figures
are the flow's with fill on T13, the layout of commit f7c2e54, which run
032 signed off. Runs 033 and 034 are the ECO level from a clean checkout
of commit 0fd7c76, whose final DEF equals run 032's; release 1.3's level
in run 033 passed with the figures of run 030. (11) trial ECOs T16 to
T21 on release 1.3's routed database; the figures are the flow's with fill
on T20, the layout of commit 92808bd, which run 036 signed off. Runs 037
and 038 are the ECO level from a clean checkout of commit 56b5fcb, whose
final DEF equals run 036's; release 1.3's level in run 037 passed with the
figures of run 030. Run 039 is T20 with a denser Metal2 fill (trial T22),
with the kit's density rules run on it. (12) three probes of the ECO's
incremental global route on copies of T22's build, one of them on the
start with no edit; no layout was built. Runs 041 and 042 are the ECO
level from a clean checkout of commit 57da247, whose final DEF equals run
039's; release 1.3's level in run 041 passed with the figures of run 030.
(13) trial ECOs T25 to T29 on release 1.3's routed database, judged by
the sign-off's power, slack and electrical checks alone (T29 by its cell
count alone); the figures are
the sign-off's on T28, the layout of commit 41c7003, which run 044 signed
off. Runs 045 and 046 are the ECO level from a clean checkout of commit
3e63d8c, whose final DEF equals run 044's; release 1.3's level in run 045
passed with the figures of run 030.
(14) trial ECOs T30 to T35 of the mended commit path on release 1.3's
routed database, rebuilt from an empty build folder, judged by the
sign-off's equivalence, crossing, power, slack, electrical and clock
checks; T33 and T34 also had a sign-off with ``--record``, which failed
on the crossing check and on the clock slew limit. The figures are the
sign-off's on T35, the layout of commit d5e3cf9, which run 048 signed
off.
