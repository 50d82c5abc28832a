Release 1.3
===========

Release 1.3 holds two speed grades of the same design: the 937.5 MHz grade of
release 1.2 and the 1 GHz grade. Both were built by ``make signoff`` on clean
checkouts, and both read SIGNOFF PASS at both levels.

937.5 MHz grade
---------------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release SIGNOFF_RUN=MS5`` on a
clean clone of commit c561e71 took 88 minutes beside other runs. Since release
1.2 the flow gained the speed grade, one reader for the constraints' figures,
one procedure for a clock branch's lead registers, the budget view's check
and the endpoint check's handling of timer warnings. None of the grade's
constraints, RTL or settings moved.

- Both final DEFs are release 1.2's byte for byte (partition md5
  c016243a..., top md5 3b5f4136..., as in run MS4).
- The sign-off command gave SIGNOFF PASS with ``--release`` on the partition
  (run S17, 28 checks) and on the top (run S18, 29 checks). The record check
  compared their figures with MS4's rows of ``runs/signoff.csv``.
- Every project check passed, with the figures of release 1.2: flat setup
  +10.0 ps at SS and hold +10.2 ps at FF, skew 63.0 and 44.9 ps, insertion
  445.1 ps (run T15); the budget split's tables equal run BT14's (BT15); the
  scan exception proof (SX5), scan shift through 18 chains, the four-state
  runs, the latency table (9 cycles), the SLVT share (5.0% and 13.5%) and the
  drop sum (1.69% and 2.03%).

.. code-block:: none

   SIGNOFF PASS rps_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rps_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS ir sum VDD: 1.69% (0.56% rps_bank + 1.14% rps_top), limit 3.0%
   PASS ir sum VSS: 2.03% (0.56% rps_bank + 1.46% rps_top), limit 3.0%
   signoff: every step passed

The lock check is not applicable in a clone outside the project's own
folder, where the lock folder is absent. ``signoff lock`` in the project
folder passes.

Release 1.2's own commit, tag ``v1.2`` (1394f3e), was built again on a clean
clone with ``make gds abstract BLOCK=rps_bank`` and ``make gds
BLOCK=rps_top`` at 8 threads (run R15). Both final DEFs are MS4's byte for
byte.

The hand-off of the 937.5 MHz grade was built from MS5's layouts and read
back at S17's and S18's figures in every mode and corner (run H6).

.. code-block:: none

   PASS rps_bank func setup SS: +50.4 ps read back, +50.4 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func setup SS: +25.9 ps read back, +25.9 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func hold FF: +10.2 ps read back, +10.2 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   handoff: every read-back passed

1 GHz grade
-----------

The grade's layouts were built on a clean clone with ``make gds abstract
BLOCK=rps_bank GRADE=1ghz`` and ``make gds BLOCK=rps_top GRADE=1ghz`` at 8
threads, at commit 5c8e624, whose layout inputs are those of c561e71. Both
final DEFs are run G1B's byte for byte (partition md5 638ce0c7..., top md5
da8336ac...). ``make signoff GRADE=1ghz THREADS=8 SIGNOFF_OPTIONS=--record
SIGNOFF_RUN=MS6`` then ran in the same clone at commit bbd64ef, where every
stage was up to date, and took 80 minutes.

- The sign-off command gave SIGNOFF PASS on the partition (run S19, 27
  checks) and on the top (run S20, 28 checks), and wrote their figures into
  ``runs/signoff.csv``.
- Every project check passed: the routed partition's equivalence proof, flat
  timing (T16), the scan exception proof (SX6), the budget split (BT16), scan
  shift through 18 chains, the four-state runs, the latency table, the SLVT
  share, the floorplan targets and the drop sum.

.. code-block:: none

   SIGNOFF PASS rps_bank_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rps_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=484.51 period_ns=1 setup_slack_ns=0.047218 hold_slack_ns=0.010193 ...
   PASS SS     func  setup WNS, ps                      31.5   limit >= 0.0
   PASS FF     func  hold WNS, ps                       10.2   limit >= 0.0
   PASS SS     func  skew, ps                           47.8   limit <= 100.0
   PASS FF     func  skew, ps                           35.7   limit <= 100.0
   PASS ir sum VDD: 1.81% (0.59% rps_bank_1ghz + 1.22% rps_top_1ghz), limit 3.0%
   PASS ir sum VSS: 2.17% (0.60% rps_bank_1ghz + 1.57% rps_top_1ghz), limit 3.0%
   signoff: every step passed

==============================  ============  ============  ============
figure                          937.5 MHz     1 GHz         run
==============================  ============  ============  ============
partition setup at SS, ps       +50.4         +15.5         S17, S19
top setup at SS, ps             +25.9         +47.2         S18, S20
flat setup at SS, ps            +10.0         +31.5         T15, T16
flat hold at FF, ps             +10.2         +10.2         T15, T16
skew at SS and FF, ps           63.0, 44.9    47.8, 35.7    T15, T16
insertion at SS, ps             445.1         439.6         T15, T16
partition cells after the ECO   12,461        12,446        S17, S19
top cells after the ECO         35,047        35,204        S18, S20
SLVT share, partition and top   5.0%, 13.5%   4.2%, 12.4%   MS5, MS6
power on the workload, TT, mW   452.5         484.5         S18, S20
partition power, TT, mW         55.2          59.1          S17, S19
IR drop sum, VDD and VSS        1.69%, 2.03%  1.81%, 2.17%  MS5, MS6
==============================  ============  ============  ============

The 1 GHz grade's top has more setup margin than the 937.5 MHz grade's,
because its hold cells were placed against the shorter period (run G1A), and
its partition less, because the partition's period shrank by 66.6 ps.

The budget table of the 1 GHz grade in the partition budgets document is
BT16's, the split of MS6's layouts: every side within budget, least +13.1 ps
(the response outputs' outside hold at FF).

Release runs of the 1 GHz grade
-------------------------------

On MS6's build, ``signoff run signoff/rps_bank_1ghz.toml --release -j 8``
gave SIGNOFF PASS (run RL7, 28 checks, its record compared with S19's rows
of ``runs/signoff.csv``), and ``signoff run signoff/rps_top_1ghz.toml
--release -j 8`` gave SIGNOFF PASS (run RL8, 29 checks, compared with
S20's). ``make handoff GRADE=1ghz`` built the grade's views and read them
back at S19's and S20's figures in every mode and corner (run H7).

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rps_bank_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rps_top_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS rps_bank func setup SS: +15.5 ps read back, +15.5 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func setup SS: +47.2 ps read back, +47.2 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func hold FF: +10.2 ps read back, +10.2 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   handoff: every read-back passed

The top's record of the grade was first taken by a partial run (``--only``
with ``--record``) on G1B's layouts. Its power read 12.0 mW, because a
partial run counts no partition power, so those rows were dropped and the
record is MS6's. The partition's rows from that partial run equal MS6's.

Not run: the typical corner beyond what the sign-off reads, and the lock
check in the clones, where the lock folder is absent (``signoff lock`` in the
project passes).
