Runs
====

Every run that was read is listed here. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, the 10% derate on the SRAMs' typical views
and 30 ps of setup uncertainty. Before the clock tree, clocks are ideal and
hold is not meaningful, so the hold column shows the placed estimate only.
Overflow and DRC come from routing; S1 is the partition's whole sign-off run
on its routed database. The ECO rows give the stage's own figures on
extracted parasitics, and EC2 is a scratch partition routed with a hold
margin of -30 ps. MS1 is ``make signoff`` on a clean checkout: both
levels rebuilt to GDS, both sign-off runs and the project's own checks, in 43
minutes at 8 threads. A commit marked with + is a working tree on that commit,
whose changes landed in the next one.

Layout runs
-----------

=====  ==========  =========  ===========  ========  =========  ===========  ========  =====  ============================
run    level       commit     stage        WNS, ps   TNS, ps    hold, ps     overflow  DRC    area
=====  ==========  =========  ===========  ========  =========  ===========  ========  =====  ============================
P1     rps_bank    4dceacc    placement    +27.4     0          -10.2 (est)  n/a       n/a    11,206 cells, 53.5%
P1     rps_top     d41e0d3    placement    -198.4    -4,817     -7.5 (est)   n/a       n/a    193.9 x 593.5 um die
P2     rps_top     f3811c3    placement    -6.2      -9.5       n/a          n/a       n/a    22,481 synthesized cells
P3     rps_bank    b430082    placement    +106.1    0          -11.7 (est)  n/a       n/a    11,264 cells, 53.3%
P3     rps_top     b430082    placement    +55.4     0          -8.5 (est)   n/a       n/a    38,050 cells placed
S1     rps_bank    cf4c465    sign-off     +98.2     0          +10.0 (FF)   0         0      12,057 cells placed
S2     rps_bank    bb466b9    sign-off     +98.2     0          +10.0 (FF)   0         0      SIGNOFF OPEN, recorded
R1     rps_top     bb466b9    routed       -8.3      -65.3      +5.6 (FF)    0         0      43,574 cells placed
S3     rps_top     bb466b9    sign-off     -16.2     -273.6     +5.6 (FF)    0         0      FAIL: structure, slack, ir
T1     both        0dbd8f8    flat timing  -6.9      -6.9       +5.6 (FF)    n/a       n/a    skew 185.9 ps, insertion 548.4
S4     rps_bank    b73edf3    sign-off     +98.2     0          +10.0 (FF)   0         0      SIGNOFF PASS, recorded
R2     rps_top     1d30de2    routed       +47.7     0          +6.9 (FF)    3 (GR)    0      43,408 cells placed
T2     both        1d30de2    flat timing  +54.5     0          +6.9 (FF)    n/a       n/a    skew 87.8 ps, insertion 491.1
S5     rps_top     1d30de2    sign-off     +61.6     0          +6.9 (FF)    0         0      FAIL: stale pending rows, levels
S6     rps_bank    4bc0bbd    sign-off     +98.2     0          +10.0 (FF)   0         0      SIGNOFF PASS, recorded
S7     rps_top     4bc0bbd    sign-off     +61.6     0          +6.9 (FF)    0         0      SIGNOFF PASS, recorded
T3     both        a783425    flat timing  +53.5     0          +6.4 (FF)    n/a       n/a    skew 87.8 ps, insertion 491.1
MS1    both        924d080    sign-off     +61.6     0          +6.9 (FF)    0         0      make signoff: both PASS, own checks pass
S8     rps_top     638b3fd    sign-off     +33.5     0          +5.9 (FF)    0         0      SIGNOFF PASS, recorded
T4     both        638b3fd    flat timing  +25.8     0          +5.9 (FF)    n/a       n/a    skew 87.2 ps, insertion 480.8
EC1    rps_bank    e7d3a3b    ECO          +87.3     0          +10.0 (FF)   n/a       0      nothing to repair, unchanged
EC1    rps_top     e7d3a3b    ECO          +13.8     0          +5.9 (FF)    n/a       0      nothing to repair, unchanged
EC2    rps_bank    e7d3a3b    ECO          +25.4     0          +12.6 (FF)   n/a       0      from -17.9 ps, 868 buffers
F3     rps_bank    03728b1    routed       +94.4     0          +12.8 (FF)   0         0      76.68 x 114.48 um, 1.49, 53.7%
F3     rps_top     c49cba2    routed       +15.0     0          +5.3 (FF)    0         0      die 203.04 x 564.84 um, spine 48.6
R3     rps_top     03728b1    routed       +19.8     0          +7.2 (FF)    0         0      37,055 cells placed, 2,175 hold cells
EC3    rps_top     03728b1    ECO          +12.7     0          +7.2 (FF)    n/a       0      from -45.9 ps hold, 2,097 cells
T5     both        03728b1    flat timing  +12.7     0          +2.5 (FF)    n/a       n/a    skew 61.0 ps, insertion 486.5
T6     both        8ed72e4    flat timing  +6.5      0          +10.0 (FF)   n/a       n/a    skew 61.1 ps, insertion 485.2
TS1    rps_bank    bcd1ae7    sign-off     +110.9    0          +10.3 (FF)   0         0      FAIL: lvs, 55 n-wells reach no tap
TS2    rps_bank    03728b1    sign-off     +110.1    0          +12.6 (FF)   0         0      FAIL: record only (layout changed)
TS3    rps_top     03728b1    sign-off     +34.2     0          +7.2 (FF)    0         0      FAIL: levels and record only
S9     rps_bank    ff51410    sign-off     +110.1    0          +12.6 (FF)   0         0      SIGNOFF PASS
S10    rps_top     ff51410    sign-off     -3.9      -3.9       +12.4 (FF)   0         0      FAIL: slack, scan_in[17] to u_bank7
T7     both        1f511f3    flat timing  +22.6     0          +10.0 (FF)   n/a       n/a    skew 61.1 ps, insertion 485.2
S11    rps_bank    1f511f3    sign-off     +110.1    0          +12.6 (FF)   0         0      SIGNOFF PASS, recorded (MS2)
S12    rps_top     1f511f3    sign-off     +17.6     0          +12.3 (FF)   0         0      SIGNOFF PASS, recorded (MS2)
MS2    both        1f511f3    sign-off     +17.6     0          +12.3 (FF)   0         0      make signoff: both PASS, own checks pass
H2     both        dddc528    hand-off     +17.6     0          +12.3 (FF)   n/a       n/a    views read back, S11 and S12 exactly
RL1    rps_bank    dddc528    release      +110.1    0          +12.6 (FF)   0         0      SIGNOFF PASS with --release
RL2    rps_top     dddc528    release      +17.6     0          +12.3 (FF)   0         0      SIGNOFF PASS with --release
H3     both        c18904a    hand-off     +17.6     0          +12.3 (FF)   n/a       n/a    views read back, S11 and S12 exactly
N1     rps_top     614e593    ECO          +26.5     0          +10.0 (FF)   n/a       0      from -47.9 ps hold, 659 hold cells
N1     rps_top     614e593    timing       +12.9     0          -0.5 (FF)    n/a       n/a    slack only: FAIL, u_bank1/req_data[38]
N2     rps_top     728606f    ECO          +12.6     0          +5.5 (FF)    n/a       0      from -59.7 ps hold, 676 hold cells
N2     rps_top     728606f    timing       +25.9     0          +10.0 (FF)   n/a       n/a    timing group: 8 checks pass
H1     rps_bank    8723467    hand-off     +97.3     0          +10.0 (FF)   n/a       n/a    views read back, S6 within 0.9 ps
H1     rps_top     8723467    hand-off     +33.4     0          +5.9 (FF)    n/a       n/a    views read back, S8 within 0.1 ps
R4     rps_bank    6957350    ECO          +35.3     0          +10.7 (FF)   n/a       0      per-group budgets, 12,252 cells
R4     rps_top     6957350    ECO          +23.5     0          +12.4 (FF)   n/a       0      37,246 cells
TS4    rps_bank    6957350    timing only  +41.8     0          +10.3 (FF)   n/a       n/a    sign-off timing groups pass
TS5    rps_top     6957350    timing only  +46.1     0          +12.2 (FF)   n/a       n/a    sign-off timing groups pass
T8     both        6957350    flat timing  +24.1     0          +8.5 (FF)    n/a       n/a    skew 63.4 ps, insertion 471.8
R6     rps_bank    c659c82    ECO          +22.7     0          +12.6 (FF)   n/a       0      final budgets, 12,786 cells
R6     rps_top     c659c82    ECO          +16.2     0          n/a          n/a       0      36,240 cells
R8     rps_top     771691a    ECO          +16.3     0          +6.0 (FF)    n/a       0      35,464 cells, router's extraction
T9     both        771691a    flat timing  +12.3     0          +10.1 (FF)   n/a       n/a    skew 83.1 ps, insertion 495.1
S13    rps_bank    771691a    sign-off     +50.4     0          +10.3 (FF)   0         0      SIGNOFF PASS, recorded (MS3)
S14    rps_top     771691a    sign-off     +32.0     0          +10.1 (FF)   0         0      SIGNOFF PASS, recorded (MS3)
T10    both        771691a    flat timing  +12.3     0          +10.1 (FF)   n/a       n/a    skew 83.1 ps (100.8 at FF), insertion 495.1
MS3    both        771691a    sign-off     +32.0     0          +10.1 (FF)   0         0      make signoff: both PASS, own checks pass, 63 min
RL3    rps_bank    420286f    release      +50.4     0          +10.3 (FF)   0         0      SIGNOFF PASS with --release
RL4    rps_top     420286f    release      +32.0     0          +10.1 (FF)   0         0      SIGNOFF PASS with --release
H4     both        420286f    hand-off     +32.0     0          +10.1 (FF)   n/a       n/a    views read back, S13 and S14 exactly
R9     rps_top     59c2670    ECO          +16.3     0          +6.0 (FF)    n/a       0      uncertainty taken off after the round: final DEF as MS3's
T11    both        0e95b51    flat timing  +12.3     0          +10.1 (FF)   n/a       n/a    skew judged at FF too: 100.8 ps, FAIL
R10    rps_top     1459614+   ECO          +72.5     0          -13.9 (FF)   0         0      branches at the taps, SLVT clock, no tap delay; 39 hold ends
R11    rps_top     1459614+   ECO          +56.1     0          -21.3 (FF)   0         0      three tap delays; 2 hold ends, 77 cells changed, 991 hold cells
T12    both        1459614+   flat timing  +56.1     0          +10.1 (FF)   n/a       n/a    R11: skew 67.1 SS, 50.6 FF; middles 15.0 and 17.1 ps apart
R12    rps_top     1459614+   ECO          +63.8     0          -40.4 (FF)   0         0      four tap delays; 280 hold ends, 522 cells changed, 542 hold cells
T13    both        1459614+   flat timing  +10.0     0          +10.2 (FF)   n/a       n/a    R12: skew 63.0 SS, 44.9 FF, insertion 445.1, trunk 294.1
S15    rps_bank    8e0aaee    sign-off     +50.4     0          +10.3 (FF)   0         0      SIGNOFF PASS, recorded (MS4)
S16    rps_top     8e0aaee    sign-off     +25.9     0          +10.2 (FF)   0         0      SIGNOFF PASS, recorded (MS4)
T14    both        8e0aaee    flat timing  +10.0     0          +10.2 (FF)   n/a       n/a    skew 63.0 SS, 44.9 FF, insertion 445.1 (MS4)
MS4    both        8e0aaee    sign-off     +25.9     0          +10.2 (FF)   0         0      make signoff: both PASS, own checks pass, 78 min
RL5    rps_bank    8e0aaee    release      +50.4     0          +10.3 (FF)   0         0      SIGNOFF PASS with --release
RL6    rps_top     8e0aaee    release      +25.9     0          +10.2 (FF)   0         0      SIGNOFF PASS with --release
H5     both        8e0aaee    hand-off     +25.9     0          +10.2 (FF)   n/a       n/a    views read back, S15 and S16 exactly
R13    rps_top     420286f    final        n/a       n/a        n/a          n/a       n/a    1.1 rebuilt from its tag: MS3's final DEF byte for byte
R14    rps_top     16f3713    final        +10.0     0          +10.2 (FF)   n/a       n/a    clock stage mended: final DEF MS4's byte for byte, flat as T14
SV1    rps_bank    c0b101f    timing only  +31.8     0          +10.3 (FF)   n/a       n/a    1.2's layout at 1.000 ns, survey budgets
SV1    rps_top     c0b101f    timing only  -7.7      n/a        +10.2 (FF)   n/a       n/a    1.2's layout at 1.000 ns: slack fails
SV1    both        c0b101f    flat timing  -23.6     -458.7     +10.2 (FF)   n/a       n/a    1.2 at 1.000 ns: 43 endpoints in the top
G1A    rps_bank    566c699    sign-off t.  +19.9     0          +10.5 (FF)   0         0      1 GHz: timing groups pass
G1A    rps_top     0d6cfd1    ECO          +36.3     0          +8.3 (FF)    n/a       0      1 GHz: first ECO stopped on its own check
G1A    both        0d6cfd1    flat timing  +22.1     0          +10.1 (FF)   n/a       n/a    1 GHz: skew 53.1/37.8, scan outputs over
G1A    rps_top     0d6cfd1    timing only  n/a       n/a        n/a          n/a       n/a    1 GHz: slack group passed; stopped unfinished
G1B    rps_bank    c561e71    ECO          +15.1     0          +10.6 (FF)   n/a       0      1 GHz: 12,446 cells, nothing to repair
G1B    rps_top     c561e71    ECO          +49.5     0          +10.0 (FF)   n/a       0      1 GHz: 35,204 cells, from -37.7 ps hold
G1B    both        c561e71    flat timing  +31.5     0          +10.2 (FF)   n/a       n/a    1 GHz: skew 47.8/35.7, every side met
S17    rps_bank    c561e71    sign-off     +50.4     0          +10.3 (FF)   0         0      SIGNOFF PASS with --release (MS5)
S18    rps_top     c561e71    sign-off     +25.9     0          +10.2 (FF)   0         0      SIGNOFF PASS with --release (MS5)
T15    both        c561e71    flat timing  +10.0     0          +10.2 (FF)   n/a       n/a    skew 63.0 SS, 44.9 FF, insertion 445.1 (MS5)
MS5    both        c561e71    sign-off     +25.9     0          +10.2 (FF)   0         0      make signoff with --release: MS4's DEFs, all pass
H6     both        c561e71    hand-off     +25.9     0          +10.2 (FF)   n/a       n/a    views read back, S17 and S18 exactly
R15    both        1394f3e    final        n/a       n/a        n/a          n/a       n/a    v1.2 rebuilt from its tag: MS4's final DEFs
S19    rps_bank    bbd64ef    sign-off     +15.5     0          +10.6 (FF)   0         0      1 GHz: SIGNOFF PASS, recorded (MS6)
S20    rps_top     bbd64ef    sign-off     +47.2     0          +10.2 (FF)   0         0      1 GHz: SIGNOFF PASS, recorded (MS6)
T16    both        bbd64ef    flat timing  +31.5     0          +10.2 (FF)   n/a       n/a    1 GHz: skew 47.8 SS, 35.7 FF, insertion 439.6 (MS6)
MS6    both        bbd64ef    sign-off     +47.2     0          +10.2 (FF)   0         0      make signoff GRADE=1ghz: both PASS, all pass, 80 min
RL7    rps_bank    bbd64ef    release      +15.5     0          +10.6 (FF)   0         0      1 GHz: SIGNOFF PASS with --release
RL8    rps_top     bbd64ef    release      +47.2     0          +10.2 (FF)   0         0      1 GHz: SIGNOFF PASS with --release
H7     both        bbd64ef    hand-off     +47.2     0          +10.2 (FF)   n/a       n/a    1 GHz: views read back, S19 and S20 exactly
RC1    rps_bank    49d277f    partial      +15.5     0          +10.6 (FF)   0         n/a    1 GHz: --record on G1B, rows equal MS6's
RC1    rps_top     49d277f    partial      +47.2     0          +10.2 (FF)   0         n/a    1 GHz: --record on G1B, power 12.0 mW: dropped
SP1    both        f796f6e    final        +39.3     0          +10.2 (FF)   n/a       0      spares: 396 and 732 cells, reach 15.2 and 27.0 um
S21    rps_bank    f796f6e    sign-off     +39.1     0          +8.6 (FF)    0         0      base with spares: SIGNOFF PASS, recorded (MS7)
S22    rps_top     f796f6e    sign-off     +31.2     0          +10.1 (FF)   0         0      base with spares: SIGNOFF PASS, recorded (MS7)
MS7    both        f796f6e    sign-off     +31.2     0          +8.6 (FF)    0         0      both PASS; floorplan, flat spread 77.9, budget failed
ME1    rps_bank    579a1bc    metal ECO    +39.2     0          +10.2 (FF)   n/a       0      clear-on-read: 31 spares, 62 nets, 754.2 um wire
ME2    rps_bank    579a1bc    metal ECO    +15.8     0          +10.5 (FF)   n/a       0      1 GHz: 30 spares, 60 nets, 670.8 um wire
TR2    both        45a8b75+   final        +40.7     0          +10.1 (FF)   n/a       0      spare flops off both trees: spread 36.0 ps; scan out -4.7
SP2    both        45a8b75+   final        +54.5     0          +10.2 (FF)   n/a       0      top's spare flops on a leaf: top's own spread 58.7 ps
SP3    both        45a8b75+   final        +57.7     0          +10.2 (FF)   n/a       0      spare flops on own top branches; ack_ready -12.1 ps out
SP4    both        85cbe2e    final        +42.0     0          +10.0 (FF)   n/a       0      937.5 MHz base: every flat and budget figure met
ME3    rps_bank    85cbe2e    metal ECO    +36.1     0          +10.5 (FF)   n/a       0      clear-on-read on SP4: 31 spares, 61 nets, 902.5 um wire
ME4    rps_bank    85cbe2e    metal ECO    +16.7     0          +10.6 (FF)   n/a       0      1 GHz on SP3: 30 spares, 60 nets, 665.1 um wire
S23    rps_bank    85cbe2e    sign-off     +38.6     0          +10.3 (FF)   0         0      rebuilt base: SIGNOFF PASS, recorded (MS8)
S24    rps_top     85cbe2e    sign-off     +53.3     0          +10.0 (FF)   0         0      rebuilt base: SIGNOFF PASS, recorded (MS8)
MS8    both        85cbe2e    sign-off     +38.6     0          +10.0 (FF)   0         0      937.5 MHz base: both PASS, every own step passed
S25    rps_bank    500abee    sign-off     +16.7     0          +9.8 (FF)    0         0      1 GHz base: SIGNOFF PASS, recorded (MS9)
S26    rps_top     500abee    sign-off     +24.5     0          +10.1 (FF)   0         0      1 GHz base: SIGNOFF PASS, recorded (MS9)
MS9    both        500abee    sign-off     +16.7     0          +9.8 (FF)    0         0      1 GHz base: both PASS, every own step passed
S27    rps_bank    814a2c0    sign-off     +37.3     0          +10.3 (FF)   0         0      change at 937.5 MHz: SIGNOFF PASS, recorded (MS10)
MS10   both        814a2c0    sign-off     n/a       n/a        n/a          n/a       n/a    change at 937.5 MHz: stopped during the top's run
S28    rps_top     31e4538    sign-off     +53.3     0          +10.0 (FF)   0         0      change alone, project build: FAIL (frozen, levels)
S29    rps_bank    5d7209a    sign-off     +18.3     0          +10.0 (FF)   0         0      1 GHz change: SIGNOFF PASS, recorded (MS12)
S30    rps_top     5d7209a    sign-off     +24.5     0          +10.1 (FF)   0         0      1 GHz change: SIGNOFF PASS, recorded (MS12)
MS12   both        5d7209a    sign-off     +18.3     0          +10.0 (FF)   0         0      make signoff GRADE=1ghz, change: every step passed
H8     both        5d7209a    hand-off     +24.5     0          +10.1 (FF)   n/a       n/a    1 GHz change: views read back, S29 and S30 exactly
S31    rps_bank    5d7209a    sign-off     +37.3     0          +10.3 (FF)   0         0      937.5 MHz change: SIGNOFF PASS, recorded (MS11)
S32    rps_top     5d7209a    sign-off     +53.3     0          +10.0 (FF)   0         0      937.5 MHz change: SIGNOFF PASS, recorded (MS11)
MS11   both        5d7209a    sign-off     +37.3     0          +10.0 (FF)   0         0      make signoff, change: every step passed, 104 min
H9     both        5d7209a    hand-off     +53.3     0          +10.0 (FF)   n/a       n/a    937.5 MHz change: views read back, S31 and S32
RL9    rps_bank    5d7209a    release      +37.3     0          +10.3 (FF)   0         0      937.5 MHz change: SIGNOFF PASS with --release
RL10   rps_top     5d7209a    release      +53.3     0          +10.0 (FF)   0         0      937.5 MHz change: SIGNOFF PASS with --release
RL11   rps_bank    5d7209a    release      +18.3     0          +10.0 (FF)   0         0      1 GHz change: SIGNOFF PASS with --release
RL12   rps_top     5d7209a    release      +24.5     0          +10.1 (FF)   0         0      1 GHz change: SIGNOFF PASS with --release
ME5    rps_top     b0a0a97    metal ECO    +55.7     0          +10.0 (FF)   n/a       0      load shift reset on MS13's base: 4 spares, 10 nets, 15.7 um wire
ME6    rps_top     b0a0a97    metal ECO    +25.5     0          +9.8 (FF)    n/a       0      1 GHz on MS14's base: 4 spares, 10 nets, 92.8 um wire
S33    rps_bank    b0a0a97    sign-off     +37.3     0          +10.3 (FF)   0         0      937.5 MHz, both changes: SIGNOFF PASS, recorded (MS13)
S34    rps_top     b0a0a97    sign-off     +54.9     0          +10.0 (FF)   0         0      937.5 MHz, both changes: SIGNOFF PASS, 29 checks, recorded (MS13)
MS13   both        b0a0a97    sign-off     +37.3     0          +10.0 (FF)   0         0      make signoff, both changes: every step passed, 57 min
S35    rps_bank    b0a0a97    sign-off     +18.3     0          +10.0 (FF)   0         0      1 GHz, both changes: SIGNOFF PASS, recorded (MS14)
S36    rps_top     b0a0a97    sign-off     +24.5     0          +10.1 (FF)   0         0      1 GHz, both changes: SIGNOFF PASS, 29 checks, recorded (MS14)
MS14   both        b0a0a97    sign-off     +18.3     0          +10.0 (FF)   0         0      make signoff GRADE=1ghz, both changes: every step passed, 57 min
H10    both        b0a0a97    hand-off     +54.9     0          +10.0 (FF)   n/a       n/a    937.5 MHz, both changes: views read back, S33 and S34
H11    both        b0a0a97    hand-off     +24.5     0          +10.1 (FF)   n/a       n/a    1 GHz, both changes: views read back, S35 and S36
S37    rps_bank    958eb41    sign-off     +37.3     0          +10.3 (FF)   0         0      937.5 MHz, epoch fault planted: SIGNOFF PASS, 29 checks, as S33 (MS15)
S38    rps_top     958eb41    sign-off     +54.9     0          +10.0 (FF)   0         0      937.5 MHz: SIGNOFF PASS, 29 checks, as S34 (MS15)
MS15   both        958eb41    sign-off     +37.3     0          +10.0 (FF)   0         0      make signoff after the epoch test: every step passed, 50 min
S39    rps_bank    958eb41    sign-off     +18.3     0          +10.0 (FF)   0         0      1 GHz, epoch fault planted: SIGNOFF PASS, 29 checks, as S35 (MS16)
S40    rps_top     958eb41    sign-off     +24.5     0          +10.1 (FF)   0         0      1 GHz: SIGNOFF PASS, 29 checks, as S36 (MS16)
MS16   both        958eb41    sign-off     +18.3     0          +10.0 (FF)   0         0      make signoff GRADE=1ghz after the epoch test: every step passed, 52 min
=====  ==========  =========  ===========  ========  =========  ===========  ========  =====  ============================

Function runs
-------------

=====  ==========  =========  ==========================  ============================================================
run    level       commit     check                       result
=====  ==========  =========  ==========================  ============================================================
B1     rps_top     b49a354    bench (9 runs)              8 of 12 items; migration, review and random runs fail
B2     rps_top     cb7a1e6    bench (9 runs)              12 of 12 items, 35 s; 3.95 and 0.992 lookups per cycle,
                                                          latency 9 on every bank
M1     rps_top     cb7a1e6    mutants                     23 of 30 caught over all modules (26 needed); control
                                                          draw passed
M2     rps_top     5b96737    mutants                     27 of 30 over all modules, 17 of 20 control: passes
M2     rps_bank    5b96737    mutants                     20 of 30 over all modules (open), 18 of 20 control
M3     rps_bank    e09ef97    mutants                     28 of 30 over all modules, 18 of 20 control: passes
M4     rps_top     d579c72    mutants                     27 of 30 over all modules, 17 of 20 control: passes
M4     rps_bank    d579c72    mutants                     28 of 30 over all modules, 18 of 20 control: passes
B3     rps_top     2a7f269    review run, two faulty RTL  both fail the register broadcast checks on all eight banks
                              copies                      (as intended); the randomized stress passes both
B4     rps_top     de622da    register_bits run           fails: wide data at FANOUT_THRESHOLD, HYSTERESIS and
                                                          WINDOW_LOG2 answered with error (listed miss)
M5     rps_top     84b3160    bench, mutants, coverage    29 of 30 over all modules, 17 of 20 control; lines 100%,
                                                          branches 98.5%; 20.3 s of simulation
M5     rps_bank    84b3160    bench, mutants, coverage    28 of 30 over all modules, 18 of 20 control; lines 100%,
                                                          branches 97.7%
E1     rps_bank    4dceacc    equivalence with the RTL    placed netlist proved equal in 6 s; a copy with one gate
                                                          changed was found not equivalent
F1     rps_bank    b430082    floorplan targets           all pass but the outline's aspect (listed as open)
F1     rps_top     b430082    floorplan targets           all 24 pass
SC1    both        102a2aa    scan shift                  18 chains pass; one bypassed flop fails chain 5 alone
SC2    both        1d30de2    scan shift                  18 chains pass (top chains 3,424 and 3,425 flops)
SC3    both        638b3fd    scan shift                  18 chains pass
L1     rps_top     da88cee    latency table               9 cycles on every bank and port
F2     both        a783425    three macro columns         partition 1.49 tall for 1 wide at 53.7%, routed clean at
                                                          +37.5 ps; top routed clean with M5 straps clear of the pin
                                                          edges; flat setup -14.7 ps (not adopted)
BT1    both        aa9e0d7    flat timing                 3:2 partition and its top: setup +12.7 ps (SS), hold
                                                          +2.5 ps (FF), insertion 486.5 ps, skew 61.0 ps; a cut
                                                          partition extraction fails
BT1    both        aa9e0d7    partition budgets           inside +94.6 ps, outside -80.7 ps on the near banks'
                                                          migration outputs, flat paths met; a missing or cut
                                                          extraction fails
B5     rps_top     642380a    register_bits run           passes once the port checks only a register's own bits;
                                                          fails on the RTL before (B4); joins the sign-off runs
SC4    both        8ed72e4    scan shift                  18 chains pass (partition chains in rows, top chains by
                                                          clock gate)
L2     rps_top     8ed72e4    latency table               9 cycles on every bank and port
BT2    both        8ed72e4    partition budgets           inside at least +87.7 ps; outside down to -131.0 ps on
                                                          ``ack_ready`` and -75.8 ps on ``marker_*`` of the near
                                                          banks (over their 590 ps), flat paths met
BT3    both        1f511f3    partition budgets           as BT2 inside; outside down to -131.0 ps on ``ack_ready``;
                                                          flat paths met
BT4    both        9b0766d    partition budgets           split as each level times it, on MS2's layouts at 590 ps:
                                                          11 sides over budget; the derivation of the budgets
BT5    both        6957350    partition budgets           every side within budget, least +19.8 ps setup and
                                                          +8.1 ps hold, both outside
SX1    both        6957350    scan exception proof        no setup or hold path through the 16 partition scan inputs
                                                          with ``scan_en`` at 0, at SS and FF; 16 with it at 1
SX2    both        6957350    scan exception, bad input   ``scan_en`` held at 1: fails on all 16 pins at SS and FF
BT6    both        165374b    partition budgets           outputs in the sign-off's sense, both corners, both modes,
                                                          on R4: 11 sides over; the second derivation
BT7    both        (tree)     partition budgets           on R5: request, release and reset outside hold at FF -0.5
                                                          to +3.1 ps
BT8    both        c659c82    partition budgets           on R6: every side within budget, least +4.3 ps
BT9    both        d960cb4    partition budgets           on R7, the sign-off's extraction: release inputs -9.4 ps
                                                          outside hold at FF
BT11   both        771691a    partition budgets           MS3's split: every side within budget, as BT10
SX3    both        771691a    scan exception proof        MS3's proof at SS and FF: passes, as SX1
BT10   both        771691a    partition budgets           on R8: every side within budget, least +1.1 ps outside
                                                          hold on the request inputs
EQ1    rps_bank    485c701    equivalence with the RTL    placed and routed netlists proved, 1,055 of 1,055 points,
                                                          none open; the sign-off's proof against the RTL leaves 43
                                                          of 9,137 points to random cycles (S1, S6)
EQ2    rps_bank    b494f11    equivalence, judged by its  placed and routed netlists pass, 1,055 of 1,055 points,
                              report                      about 5 s each
EQ3    rps_bank    b494f11    equivalence on bad inputs   one gate broken in the fanout count: difference found at
                                                          ``rsp_data[2]``; a 1 s budget: undecided, make fails
M6     rps_top     b38c47d    bench, mutants, coverage    29 of 30 over all modules, 19 of 20 control (survivors 18 and
                                                          107); lines 100%, branches 98.5%
M6     rps_bank    b38c47d    bench, mutants, coverage    28 of 30 over all modules, 18 of 20 control (survivors 7, 17,
                                                          101 and 102); lines 100%, branches 97.7%
B6     rps_bank    b38c47d    partition pin bench         passes on the RTL; fails on copies with survivors 7, 17 and
                                                          107
BT12   both        1459614+   partition budgets           on R10: scan outputs -5.7 ps outside setup at SS; the
                                                          reconvergence credit's walk stopped at the first buffer
BT13   both        1459614+   partition budgets           on R11, with the credit: every side within budget, least
                                                          +16.9 ps (scan outputs, outside setup at SS)
SX4    both        8e0aaee    scan exception proof        MS4's proof at SS and FF: passes, as SX1
BT14   both        8e0aaee    partition budgets           make budget_table on MS4's layouts: every side within budget,
                                                          least +18.7 ps (scan inputs, inside hold at FF)
BV1    rps_bank    5222582    budget view, bad input      an invented input and a removed pin block: no view is
                                                          written, exit 1; 1.2's inputs give the same view as before
SX5    both        c561e71    scan exception proof        MS5's proof at SS and FF: passes, as SX1
BT15   both        c561e71    partition budgets           MS5's split: the tables of BT14, every side within budget
SX6    both        bbd64ef    scan exception proof        MS6's proof at SS and FF, 1 GHz: passes, as SX1
BT16   both        bbd64ef    partition budgets           MS6's split, 1 GHz: every side within budget, least +13.1 ps
                                                          (response outputs, outside hold at FF)
CI1    both        5c8e624    CI trial, 4 threads         every step of make ci passed to the 1 GHz grade's lock
                                                          check, which judged nothing and failed; with 286e194
                                                          the grade's steps passed alone in 405 s
MO1    both        579a1bc    metal-only check            both levels, both grades: same cells and places, 17 base
                                                          layers equal; fails on a moved and on a swapped cell
M7     both        579a1bc    bench, mutants              patched sources: bench passes, top 29/30 and 19/20,
                                                          partition 28/30 and 18/20; dropped_count fails on base RTL
TR1    both        1394f3e    gap traced                  R41: 7.8 ps reference register, 1.9 ps extraction, 0.5 ps
                                                          second corner, 0 ps view
R16    both        f1fefdf    final                       release 1.3's flow rebuilt its four final DEFs byte for byte
SD1    rps_top     45a8b75    bench, seeds 1 to 3         random seed 1 fails in the simulator (437 errors, base;
                                                          432, change): the model acknowledges the wrong set
CI2    both        45a8b75    CI trial, 4 threads         every step of make ci passed with an empty HOME, 47.5 min
CI3    both        07610df    CI trial, 4 threads         every step of make ci passed with an empty HOME, 49.5 min
RF1    both        ba4b548    final                       the partition's shared nearest-leaf search: both grades'
                                                          clock databases and final DEFs as SP4's and SP3's
MO2    both        85cbe2e    metal-only check            ME3 and ME4 against their bases, both levels: same cells
                                                          and places, pins, 17 base layers equal
T17    both        85cbe2e    flat timing                 ME3's change at 937.5 MHz: setup +41.9 ps SS, hold +10.0 ps
                                                          FF, spreads 35.5 and 42.5 ps, every share met
BT17   both        85cbe2e    partition budgets           ME3's change at 937.5 MHz: every side within budget
T18    both        85cbe2e    flat timing                 ME4's change at 1 GHz: setup +13.6 ps SS, hold +10.1 ps FF,
                                                          spreads 51.8 and 44.8 ps, every share met
BT18   both        85cbe2e    partition budgets           ME4's change at 1 GHz: every side within budget
PF1    rps_bank    85cbe2e    sign-off, frozen and proof  ME3: signoff --only frozen,structure,equiv: PARTIAL with 3
                                                          passed; 0 cells added, removed, resized or moved, 63 nets
                                                          rerouted
PF2    rps_bank    85cbe2e    sign-off, frozen and proof  ME4, 1 GHz: the same, 3 passed; 61 nets rerouted
T19    both        5d7209a    flat timing                 MS12, 1 GHz change: T18's figures, setup +13.6 ps SS, hold
                                                          +10.1 ps FF, spreads 51.8 and 44.8 ps
T20    both        5d7209a    flat timing                 MS11, 937.5 MHz change: T17's figures, setup +41.9 ps SS,
                                                          hold +10.0 ps FF, spreads 35.5 and 42.5 ps
SX8    both        5d7209a    scan exception proof        MS11's proof at SS and FF: passes, as SX1
BT20   both        5d7209a    partition budgets           MS11's split: BT17's tables, every side within budget
SX7    both        5d7209a    scan exception proof        MS12's proof at SS and FF, 1 GHz change: passes, as SX1
BT19   both        5d7209a    partition budgets           MS12's split: BT18's tables, every side within budget
TD1    both        c58e56a+   flat timing, memory derate  both grades with the top's change, 5% and 10% on the memories:
                                                          out of them -10.9 ps, WNS unchanged; fails without the lines
LR1    rps_top     c58e56a+   bench, load_reset           fails on release 1.4's RTL (seeds 1 to 40, 16 errors), passes
                                                          with the change, at both spine depths and in Verilator
T21    both        b0a0a97    flat timing                 MS13: setup +41.9 ps SS, hold +10.0 ps FF, spreads 35.5 and
                                                          42.5 ps; out of the memories +152.8 ps SS
SX9    both        b0a0a97    scan exception proof        MS13's proof at SS and FF: passes, as SX1
BT21   both        b0a0a97    partition budgets           MS13's split: every side within budget
T22    both        b0a0a97    flat timing                 MS14, 1 GHz: setup +13.7 ps SS, hold +10.1 ps FF, spreads
                                                          51.8 and 44.8 ps; out of the memories +67.6 ps SS
SX10   both        b0a0a97    scan exception proof        MS14's proof at SS and FF, 1 GHz: passes, as SX1
BT22   both        b0a0a97    partition budgets           MS14's split: every side within budget
RF2    both        33c71ec    final, flat timing          the ECO stage's shared register lookups: all four changed DEFs
                                                          and both grades' flat timing reports as MS13's and MS14's
EP1    rps_top     58d53fe    bench, migration            a flip that writes epoch bits [2:0] only passes every run of
                                                          8067145's bench; the epoch steps pass (seeds 1 to 9) and
                                                          fail on it with 8,005 to 8,241 errors
FL1    rps_bank    958eb41    sign-off, faults            the planted epoch fault, base and change configurations: caught
                                                          by the migration run alone, 77 and 75 s
CI4    both        958eb41    CI trial, 8 threads         every step of make ci passed with an empty HOME, 17.7 min;
                                                          mutants and coverage as M6
CI5    both        4f3147d    CI trial, 8 threads         every step of make ci passed with an empty HOME, 18.0 min
T23    both        958eb41    flat timing                 MS15: T21's figures, setup +41.9 ps SS, hold +10.0 ps FF,
                                                          spreads 35.5 and 42.5 ps
SX11   both        958eb41    scan exception proof        MS15's proof at SS and FF: passes, as SX1
BT23   both        958eb41    partition budgets           MS15's split: BT21's tables, every side within budget
T24    both        958eb41    flat timing                 MS16, 1 GHz: T22's figures, setup +13.7 ps SS, hold +10.1 ps
                                                          FF, spreads 51.8 and 44.8 ps
SX12   both        958eb41    scan exception proof        MS16's proof at SS and FF, 1 GHz: passes, as SX1
BT24   both        958eb41    partition budgets           MS16's split: BT22's tables, every side within budget
=====  ==========  =========  ==========================  ============================================================

Records
-------

Each run that decided something has a short record beside this table: "First placement of both levels"
(P1 to P3), "First bench runs on the whole design" (B1 and B2), "First mutant run" (M1 to M3), "First
whole sign-off run of the partition" (S1 and S2), "First routing of the top" (R1 and T1), "First whole
sign-off run of the top" (S3), "Partition signed off" (S4), "Second routing of the top" (R2 and T2),
"Second whole sign-off run of the top" (S5 to S8), "A 3:2 partition outline with three macro columns"
(F2), "ECO on the routed database" (EC1 and EC2), "Hand-off views read back" (H1 to H3), "The partition
at its 3:2 outline" (F3), "Third routing of the top" (R3, EC3 and T5), "Survivor tests and the register
broadcast case" (M4, M5, B3 to B5), "Signed off on a clean checkout" (S9 to S12, MS2), "Release 1.0"
(RL1 and RL2), "Equivalence of the partition with its RTL" (EQ1 to EQ3), "Partition budgets that both
sides meet" (BT4 to BT10, SX1, SX2, R4, R6, R8, TS4, TS5, T8 and T9), "Hold repair at the north end" (N1
and N2) and "Survivor tests at both levels" (M6 and B6). The runs of ``make signoff`` on release 1.1's
layouts (MS3, S13, S14, T10, BT11 and SX3) and the release runs on it (RL3, RL4 and H4) are in "Release
1.1". Skew at both corners on those layouts (T11) is in "Skew judged at both corners", the clock of
release 1.2 (R10 to R12, T12 and T13) in "A clock balanced at both corners", and the top's hold repair
against the budget views (BT12 and BT13) in "Hold repair held to the partition budgets". The runs of
``make signoff`` on release 1.2's layouts (MS4, S15, S16, T14, SX4) and the release runs on it (RL5,
RL6, H5, BT14 and R13) are in "Release 1.2". Release 1.2's layouts timed at 1 GHz (SV1), with the 1 GHz
grade's budget split, are in "Release 1.2 timed at 1 GHz", the grade's first builds (G1A and G1B) in
"The 1 GHz grade built at its own period", and the budget view's check on a bad input (BV1) in "Budget
view on a bad input". The runs of ``make signoff`` for both grades of release 1.3 (MS5, S17, S18, T15,
SX5, BT15, MS6, S19, S20, T16, SX6 and BT16), the release runs (RL7 and RL8), the hand-offs (H6 and H7)
and release 1.2 rebuilt from its tag (R15) are in "Release 1.3". The spare cells, the base's sign-off at
937.5 MHz and the clear-on-read change in metal only (SP1, MS7, S21, S22, ME1, ME2, MO1, M7, TR1 and
R16) are in "Spare cells and clear-on-read in metal only", and the spare flops' clock, the budget
split's reading, the rebuilt base and the change on it (TR2, SP2 to SP4, ME3, ME4, MO2, T17, T18, BT17,
BT18, PF1, PF2, MS8, S23, S24, MS9, S25, S26, MS10, S27, SD1, CI2, CI3 and RF1) in "Spare flops off the
clock trees, and the budget split read as the sign-off reads". The change's sign-off (S28, MS11, S31,
S32, T20, SX8, BT20, H9, RL9, RL10, MS12, S29, S30, T19, SX7, BT19, H8, RL11 and RL12) is in "Release
1.4: the change signed off", and the load shift change with the memories' derate in flat sessions (LR1,
TD1, ME5, ME6, MS13, S33, S34, T21, SX9, BT21, H10, MS14, S35, S36, T22, SX10, BT22, H11 and RF2) in "Load
shift reset and the memories' derate in flat timing". The epoch test and its planted fault (EP1, FL1,
CI4, CI5, MS15, S37, S38, T23, SX11, BT23, MS16, S39, S40, T24, SX12 and BT24) are in "A group's epoch past 7
and back to 0".

``runs/signoff.csv`` is written by the sign-off command's ``--record`` option
(runs S2, S4, S6, S7, S8, S11 to S16, S19 to S27 and S29 to S40), not by hand; the record check compares
later runs with it. Rows of runs made on other clones are copied in whole, for the levels that the run
wrote.
