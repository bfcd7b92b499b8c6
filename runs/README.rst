Runs
====

One row a run that decided something, failed runs included. Timing is at SS
with the func SDC, OCV derates and uncertainty. Placement rows are before the
clock tree (ideal clocks, estimated wires), so overflow and DRC are not
measured yet. Area is standard-cell area without macros.

====== ============ ================= ========= ========= ========= ======== ===== ============ ==================
run    level        stage reached     WNS (ps)  TNS (ps)  hold (ps) overflow DRC   area (um2)   RTL and flow
====== ============ ================= ========= ========= ========= ======== ===== ============ ==================
B1     top          bench (signoff)   --        --        --        --       --    --           6b9eed6
B2     top          bench (signoff)   --        --        --        --       --    --           da70919
S1     engine       synthesis         --        --        --        --       --    14,674       2706f5b
P1     engine       detailed place    -1.5      -2.9      +5.8      --       --    9,303        2706f5b
P3     engine       detailed place    -2.3      -2.3      +5.7      --       --    10,159       0405968
T1     top          detailed place    -132.6    -132.6    +9.1      --       --    1,929        2706f5b
T2     top          detailed place    +30.8     0.0       +8.2      --       --    2,127        0405968
P4     engine       detailed place    +10.5     0.0       +5.7      0        --    9,852        acdb0a7
T3     top          detailed place    +26.1     0.0       +9.2      0        --    1,949        acdb0a7
M1     top          coverage, mutants --        --        --        --       --    --           da70919
M2     top          mutants           --        --        --        --       --    --           c90fded
M3     engine       mutants           --        --        --        --       --    --           de0aafd
M4     engine       mutants           --        --        --        --       --    --           b836267
M5     top          mutants           --        --        --        --       --    --           b836267
C1     engine       clock tree        +7.4      0.0       +6.6      --       --    --           4cd27f8
C2     engine       clock tree        --        --        -214.1    --       --    --           2706f5b
C3     engine       clock tree        --        --        -880.8    --       --    --           2706f5b
C4     engine       clock tree        +8.5      0.0       -7.5      --       --    --           f902f67
X1     top          clock tree        -137.2    -1048.5   -168.3    --       --    --           2706f5b
X2     top          clock tree        -307.4    -8366.5   -249.8    --       --    --           2706f5b
X3     top          clock tree        -137.2    -278.6    -162.3    --       --    --           2706f5b
E1     engine       GDS, signoff      met       0.0       -2.9      0        4     --           f902f67
T5     top          global route      -2.0      -7.5      -28.6     0        --    --           f902f67
E2     engine       signoff (E1)      +12.1     0.0       -2.9      0        4     --           b044dbd
X4     engine       ECO, stopped      +21.9     0.0       -12.8     --       --    --           2706f5b
X5     engine       ECO, stopped      +21.9     0.0       -12.8     --       --    --           a55ce4d
R1     engine       rtl (signoff)     --        --        --        --       --    15,150       39038c5
N1     engine       global route      -41.9     -355.0    -4.1      0        --    --           39038c5
F1     top          function          --        --        --        --       --    --           26908e2
T6     top          GDS, signoff      -68.8     -4840     -6.6      0        0     2,754        5f69a1d
T6b    top          signoff (T6)      -68.8     -4840     -6.6      0        0     2,754        5f69a1d
G1     top          ir (signoff)      --        --        --        --       --    --           2706f5b
T6c    top          clock tree        -4.9      -4.9      +9.5      --       --    --           2706f5b
T7     top          global route      -24.1     -268.3    +8.3      0        --    --           2706f5b
T8     top          global route,     -36.9     -192.2    -5.3      --       --    --           2706f5b
                    stopped
T9     top          global route      -5.9      -53.2     +1.9      0        --    --           2706f5b
T10    top          global route      +2.1      0.0       +2.3      0        --    --           2706f5b
T11    top          global route      +0.5      0.0       +4.6      0        --    --           2706f5b
T12    top          global route      -16.6     -35.0     +5.1      0        --    --           0309ab0
T13g   top          global route      +4.3      0.0       +11.0     0        --    --           66b8395
T13    top          global route      +2.6      0.0       +11.8     0        --    --           b5f973e
A1     engine       global route      -16.3     -90.2     +6.3      0        --    --           b043e83
A0     engine       GDS, signoff      +1.7      0.0       +4.2      0        0     11,272       b220e7e
X6     engine       ECO (copy)        +1.7      0.0       +4.2      --       0     --           3619ba8
X6n    engine       ECO, stopped      +1.7      0.0       +4.2      --       337   --           3619ba8
X6n2   engine       ECO, stopped      +1.7      0.0       +4.2      --       858   --           3619ba8
A0r    engine       final (A0 route)  +1.7      0.0       +4.2      --       --    --           e0e5a6f
X6p    engine       router probe      --        --        --        --       331   --           e0e5a6f
T14    top          detailed route    --        --        --        0        28    --           7770f7f
T15    top          GDS, signoff      +14.6     0.0       +0.4      0        0     2,597        acf6975
X6n3   engine       ECO, killed       +1.7      0.0       +4.2      --       --    --           9d1e6bf
X6n3b  engine       ECO, one pass     +1.7      0.0       +4.2      --       884   --           9d1e6bf
T15s   top          signoff (T15)     +14.6     0.0       +0.4      0        0     2,597        d79a7ea
FT1    both         flat timing       +1.7      0.0       +0.4      --       --    --           9aeda1f
X6n4   engine       ECO, 3 passes     +1.7      0.0       +4.2      --       855   --           60d9597
X6h    engine       ECO, held route   +1.7      0.0       +4.2      --       1     --           138c16b
X6h2   engine       ECO, held route   +1.7      0.0       +6.7      --       0     --           138c16b
X6r1   engine       ECO, stopped      +9.9      0.0       -6.4      --       858   --           527787d
X6r3   engine       ECO, killed       +9.9      0.0       -6.4      --       --    --           527787d
M6     top          mutants           --        --        --        --       --    --           b7490e7
M7     engine       mutants           --        --        --        --       --    --           b7490e7
M8     top          mutants           --        --        --        --       --    --           b7490e7
M9     engine       mutants           --        --        --        --       --    --           b7490e7
M10    top          mutants           --        --        --        --       --    --           b7490e7
M11    engine       mutants           --        --        --        --       --    --           b7490e7
F2     top          coverage          --        --        --        --       --    --           b7490e7
F3     engine       coverage          --        --        --        --       --    --           b7490e7
F4     top          coverage          --        --        --        --       --    --           b7490e7
W1     engine       GDS, signoff      +1.7      0.0       +4.3      0        0     11,272       bb63d16
W1     top          GDS, signoff      +12.0     0.0       +6.6      0        0     2,604        bb63d16
X7     gcd          ECO window check  --        --        --        --       7     --           bb63d16
Q6     engine B1    GDS, metal ECO    +1.8      0.0       +4.3      --       10    --           after bb63d16
Q6s    engine B1    signoff (Q6)      +1.8      --        +4.3      --       10    --           after bb63d16
Q7     top B1       mapping, failed   --        --        --        --       --    --           after bb63d16
Q8     top B1       GDS, metal ECO    +18.7     0.0       +5.8      --       0     --           592d076
Q8s    top B1       signoff (Q8)      +9.8      --        +6.6      --       --    --           592d076
Q9     top B1       ECO, stopped      --        --        --        --       14    --           950a9dc
Q10    top B1       ECO, stopped      --        --        --        --       --    --           91f2321
X8     engine B1    ECO check, repair --        --        --        --       10    --           after bb63d16
X9     engine B1    ECO near nets     --        --        --        --       9     --           after bb63d16
K1     engine       global route      -31.4     -263.0    +5.8      0        --    --           9021a08
K2     engine       global route      +2.3      0.0       +6.0      0        --    --           c6f138c
K3     engine       global route,     -41.0     -3039.2   +3.9      0        --    --           after c6f138c
                    stopped
K4     engine       global route      -0.1      -0.1      +4.6      0        --    --           e8ca58e
O1     engine       detailed route    -33.6     -155.6    -2.7      0        0     --           5c6f0a1
U1     top          global route      -1.1      -1.1      +13.4     0        --    --           1fd9964
O2     engine       GDS               +19.7     0.0       +2.9      0        0     --           1fd9964
O2s    engine       signoff (O2)      --        --        -6.1      --       --    --           1fd9964
O2e1   engine       ECO, stopped      +19.7     0.0       +5.2      --       1     --           after 2df928f
O2e2   engine       GDS, ECO          +19.7     0.0       +5.2      --       1     11,285       1c9abfb
O2e2s  engine       signoff (O2e2)    +19.7     0.0       +3.2      0        1     11,285       1c9abfb
T16    top          GDS, ECO          +29.3     0.0       +0.3      0        0     --           after 2df928f
T16s   top          signoff (T16)     --        --        -2.1      --       --    --           1c9abfb
Q11    engine B1    ECO, stopped      --        --        --        --       9     --           1c9abfb
L1     engine B1    held route, FAIL  --        --        --        --       6     --           not reproducible
L5     engine B1    held route        --        --        --        --       0     --           not reproducible
L9     engine B1    GDS, metal ECO    --        --        --        --       14    --           not reproducible
L10    engine B1    GDS, metal ECO    +1.8      0.0       +4.3      --       14    --           91f2321
V1     engine B1    held route, FAIL  --        --        --        --       169   --           91f2321
PT1    engine       port timing (O2)  --        --        -6.1      --       --    --           bb97082
W2     engine       make signoff,     -3.7      -7.4      +0.2      0        0     --           130e300
                    ECO route stopped
W2e    engine       GDS, ECO swaps    +9.9      0.0       +1.1      --       0     --           7888d0d
W2es   engine       signoff (W2e)     +9.9      0.0       +1.1      --       0     11,287       1e6b9f0
W2t    top          global route,     -89.8     -3780.8   -2.7      --       --    --           130e300
                    stopped
W2t2   top          GDS, ECO swaps    +24.6     0.0       +2.0      --       0     --           e5398e3
W2ts   top          signoff (W2t2)    +24.6     0.0       +2.0      --       0     --           e5398e3
CR1    engine B1    ECO, stopped      --        --        --        --       3     --           not reproducible
CR2    engine B1    ECO, markers kept --        --        --        --       12    --           e719a20
CR3    engine B1    GDS, metal ECO    +19.7     0.0       +3.8      --       0     --           f5bdc32
CR3s   engine B1    signoff (CR3)     --        --        --        --       1     --           f5bdc32
CR4    engine B1    GDS, metal ECO    --        --        --        --       0     --           68eecf1
CR4s   engine B1    signoff (CR4)     --        --        --        --       0     --           68eecf1
CR5    engine B1    ECO, failed       --        --        --        --       2     --           fafeb97
CR6    engine B1    GDS, metal ECO    +9.9      0.0       +1.1      --       0     --           943fad6
CR6s   engine B1    signoff (CR6)     --        --        --        --       0     --           943fad6
CR7    engine B1    GDS, metal ECO    +19.7     0.0       +3.8      --       0     --           41a9ed3
CR7s   engine B1    signoff (CR7)     --        --        --        --       1     --           41a9ed3
FH1    top, engine  flat timing read  +9.9      0.0       -7.6      --       --    --           c9771dd
NT1    top          global route      +2.5      0.0       +6.9      0        --    --           df417bd
FH1t   top          GDS, ECO buffers  +24.1     0.0       -11.1     --       0     --           c9e9f58
FH1ts  top          signoff, stopped  --        --        -0.9      --       0     --           ad1d208
EW1    engine       ECO stage (W2)    +9.9      0.0       -6.4      --       --    --           e64175a
FT1    top          GDS, ECO buffers  +24.1     0.0       +5.1      --       0     --           95b17d1
FT1s   top          signoff (FT1)     +21.2     0.0       +5.1      --       0     2,613.6      95b17d1
FT1f   top, engine  flat timing       +9.9      0.0       +1.1      --       --    --           2f77fa9
RL1    engine       make signoff,     +10.0     0.0       +0.7      --       0     --           2952c64
                    sign-off refused
RL2    engine       GDS (make         +10.0     0.0       +0.7      --       0     --           58e6f68
                    signoff)
RL2s   engine       signoff (RL2)     +10.0     0.0       +0.7      --       0     11,287       58e6f68
RL2    engine B1    GDS, metal ECO    +10.0     0.0       +0.7      --       0     --           58e6f68
RL2s   engine B1    signoff (RL2)     +10.0     0.0       +0.7      --       0     --           58e6f68
RL2    top          GDS, ECO buffers  +21.2     0.0       +5.5      --       0     --           58e6f68
RL2s   top          signoff (RL2),    +20.4     0.0       +3.9      --       0     2,617.9      58e6f68
                    clocks failed
RL2    top B1       held route, FAIL  --        --        --        --       1     --           58e6f68
CR6f   engine B1    signoff (CR6)     +9.9      0.0       +1.1      --       0     11,287       95b17d1
QT1    top B1       GDS, metal ECO    --        --        --        --       0     --           95b17d1
QT1s   top B1       signoff, FAIL     --        --        --        --       0     --           95b17d1
CR6f2  engine B1    signoff (CR6)     +9.9      0.0       +1.1      --       0     11,287       113368c
QT1s2  top B1       signoff, FAIL     +24.5     0.0       +3.2      --       0     --           2f77fa9
SK1    top          GDS, ECO buffers  --        --        +5.2      --       0     --           1f5ac5d, then
                    from RL2 place                                                              805c773 ECO
SK1s   top          signoff, clocks   +20.5     0.0       +2.6      --       --    --           1f5ac5d
                    and timing only
CM1    top B1       held route on     --        --        --        --       0     --           1f5ac5d
                    RL2's A0 top
SK1b   top B1       GDS, metal ECO    --        --        --        --       0     --           1f5ac5d
SK1bs  top B1       signoff, no       +22.8     0.0       +1.3      --       0     --           3a8089c
                    record row
RL3    engine       GDS (make         +10.0     0.0       +0.7      --       0     --           3a8089c
                    signoff)
RL3s   engine       signoff (RL3)     +10.0     0.0       +0.7      --       0     11,287       3a8089c
RL3    engine B1    GDS, metal ECO    +10.0     0.0       +0.7      --       0     --           3a8089c
RL3s   engine B1    signoff (RL3)     +10.0     0.0       +0.7      --       0     --           3a8089c
RL3    top          GDS, ECO buffers  +17.8     0.0       +5.3      --       0     --           3a8089c
RL3s   top          signoff (RL3)     +20.7     0.0       +5.3      --       0     2,616.5      3a8089c
RL3    top B1       no landing, FAIL  --        --        --        --       --    --           3a8089c
LB1    top B1       GDS, metal ECO    --        --        --        --       0     --           30b3fde
                    (RL3 copy)
LB1s   top B1       signoff (LB1)     +18.3     0.0       +5.3      --       0     2,616.5      30b3fde
RL4    engine       GDS (make         +9.0      0.0       +1.3      --       0     --           75f7c02
                    signoff)
RL4s   engine       signoff (RL4)     +9.0      0.0       +1.3      --       0     11,287.6     75f7c02, bench
                                                                                                7e36752
RL4    engine B1    GDS, metal ECO    +9.0      0.0       +1.3      --       0     --           75f7c02
RL4s   engine B1    signoff (RL4)     +9.0      0.0       +1.3      --       0     --           75f7c02, bench
                                                                                                7e36752
RL4    top          GDS, ECO buffers  +18.1     0.0       +2.7      --       0     --           75f7c02
                    (third attempt)
RL4s   top          signoff (RL4)     +18.5     0.0       +2.8      --       0     2,623.4      75f7c02, bench
                                                                                                7e36752
RL4    top B1       held route, FAIL  --        --        --        --       2     --           75f7c02
                    (EOL keep-out)
LR1    top B1       GDS, metal ECO    --        --        --        --       0     --           d9828f5
                    (RL4 copy)
LR1s   top B1       signoff (LR1)     +18.6     0.0       +2.8      --       0     2,623.4      d9828f5
EA1    top          ECO stage (RL4    +17.5     0.0       +5.0      --       28    --           c1b8ae5
                    copy), 1 attempt
EA1s   top          signoff (EA1)     +18.1     0.0       +5.0      --       0     2,622.5      c1b8ae5
EB1    top B1       GDS, metal ECO    --        --        --        --       0     --           c1b8ae5
                    (on EA1)
EB1s   top B1       signoff (EB1)     +18.1     0.0       +5.0      --       0     2,622.5      c1b8ae5
RL5    engine B1    GDS, metal ECO    --        --        --        --       0     --           fd802b0, A0
                    (on RL4's A0)                                                               RL4
RL5s   engine B1    signoff (RL5)     +9.0      0.0       +1.3      --       0     11,287.6     fd802b0
RL5    top B1       GDS, metal ECO    --        --        --        --       0     --           fd802b0, A0
                    (on RL4's A0)                                                               RL4
RL5s   top B1       signoff (RL5)     +18.6     0.0       +2.8      --       0     2,623.4      fd802b0
RL6    engine       GDS (make         +9.0      0.0       +1.3      --       0     --           a73525f, RL4
                    signoff, kept                                                               to 5_route
                    to 5_route)
RL6s   engine       signoff (RL6)     +9.0      0.0       +1.3      --       0     11,287.6     a73525f
RL6s   engine B1    signoff (RL6)     +9.0      0.0       +1.3      --       0     --           a73525f
RL6    top          GDS, ECO buffers  +20.3     0.0       -4.1      --       27    --           a73525f
RL6s   top          signoff, FAIL     +20.4     0.0       -4.1      --       0     2,623.3      a73525f
                    (hold, slew)
RL6    top B1       held route, FAIL  --        --        --        --       4     --           a73525f
                    (EOL keep-out)
EH1    top          ECO stage, two    +20.3     0.0       +5.2      --       27    --           819b4b3
                    passes (RL6
                    copy)
EJ2    top          ECO stage, slew   +20.2     0.0       +5.2      --       27    --           2bf0347
                    in pass 1 (RL6
                    copy)
LU2    top B1       GDS, metal ECO    --        --        --        --       0     --           6240530
                    (RL6 copy)
RL7    engine       GDS (make         +9.0      0.0       +1.3      --       0     --           434fd10/2bf0347
                    signoff, empty
                    folder)
RL7s   engine       signoff (RL7)     +9.0      0.0       +1.3      --       0     11,287.6     434fd10/2bf0347
RL7    engine B1    GDS, metal ECO    --        --        --        --       0     --           434fd10/2bf0347
RL7s   engine B1    signoff (RL7)     +9.0      0.0       +1.3      --       0     --           434fd10/2bf0347
RL7    top          ECO stage, FAIL   --        --        --        --       1     --           2bf0347
                    (Recheck marker)
RL7    top          GDS, ECO two      +15.1     0.0       +5.3      --       12    --           ccbd48a
                    passes (carried
                    on)
RL7s   top          signoff (RL7)     +15.8     0.0       +6.2      --       0     2,623.4      ccbd48a
RL7    top B1       GDS, metal ECO    --        --        --        --       0     --           ccbd48a
RL7s   top B1       signoff (RL7)     +15.8     0.0       +5.3      --       0     2,623.4      ccbd48a
RL8    engine       GDS (make         +9.0      0.0       +1.3      --       0     --           f772deb
                    signoff, empty
                    folder)
RL8s   engine       signoff (RL8)     +9.0      0.0       +1.3      --       0     11,287.6     f772deb
RL8    engine B1    GDS, metal ECO    --        --        --        --       0     --           f772deb
RL8s   engine B1    signoff (RL8)     +9.0      0.0       +1.3      --       0     --           f772deb
RL8    top          GDS, ECO one      +20.4     0.0       +4.8      --       26    --           f772deb
                    pass
RL8s   top          signoff (RL8)     +20.4     0.0       +4.8      --       0     2,623.5      f772deb
RL8    top B1       GDS, metal ECO    --        --        --        --       0     --           f772deb
RL8s   top B1       signoff (RL8)     +20.3     0.0       +4.8      --       0     2,623.5      f772deb
RL9    engine       GDS (make         +9.0      0.0       +1.3      --       0     --           a1b36ee
                    signoff, empty
                    folder)
RL9s   engine       signoff (RL9)     +9.0      0.0       +1.3      --       0     11,287.6     a1b36ee
RL9    engine B1    GDS, metal ECO    --        --        --        --       0     --           a1b36ee
RL9s   engine B1    signoff (RL9)     +9.0      0.0       +1.3      --       0     --           a1b36ee
RL9    top          GDS, ECO one      +20.4     0.0       +4.8      --       26    --           a1b36ee
                    pass
RL9s   top          signoff (RL9)     +20.4     0.0       +4.8      --       0     2,623.5      a1b36ee
RL9    top B1       GDS, metal ECO    --        --        --        --       0     --           a1b36ee
RL9s   top B1       signoff (RL9)     +20.3     0.0       +4.8      --       0     2,623.5      a1b36ee
RX1    top          bench on a fault  --        --        --        --       --    --           532f0c7
RX2    top, engine  bench on a fault  --        --        --        --       --    --           after 532f0c7
RX3    top, engine  bench on a fault  --        --        --        --       --    --           after 532f0c7
====== ============ ================= ========= ========= ========= ======== ===== ============ ==================

EA1's DRC column counts the router's markers among kept nets alone after
the stage's route (RL4's third attempt left 28 as well). CR1's DRC column
counts the router's markers where it stopped, CR2's,
CR3's, CR6's and CR7's the window check's after the corner repair, and
CR3s's, CR6s's and CR7s's the routing check's (CR3s and CR7s: A0's own
corner spacing on O2e2's engine). CR3's, CR6's and CR7's slack is the
final stage's estimate.

FH1's figures are flat timing's on W2's sign-off files; EW1's and FH1t's
hold is the ECO stage's extraction before its repair, FT1's after it.

"working tree" and "not reproducible" mark a run on files that were
committed later in changed form; its record says what changed. L10 and V1
ran on the scripts that 91f2321 committed (its message gives L10's figures
and V1's 169 markers, V1 then called K1); L1, L5 and L9 ran on earlier
forms of the pin landings that no commit holds, and can't be made again. P4 and T3 ran the flow of acdb0a7 on the
RTL as it stood while the clock gates of 09b63f9 were being shared, before
that commit's last edits. Their overflow is from a global route run for the
report after placement.

From C1 on, timing is at the worse of SS and FF, both loaded. E1's slack is
sign-off's (extracted, every mode and corner); its DRC column counts the
router's markers. T5 is the flow's estimate after global-route repair; T6's
slack is sign-off's with the engine's timing views. G1 is sign-off's ``ir``
alone on a copy of T6's routed database with the new top grid; T6c, T7 to
T12, T13g and T13 are the flow's estimates (placement for T6c, global route after repair
for the others, T8's before repair, where it stopped; T12 on the A0
engine's views, T13g on views of A0's globally routed engine, T13 on the
rebuilt A0 engine's final views), each described in
``top_closure.rst``. X4's and X5's figures
are the routed engine's own extraction, read back, before their edits; both
were stopped in detailed routing and wrote nothing.

Records
-------

* ``bench_first.rst``: B1 and B2, the first bench runs and the APB fault.
* ``engine_size.rst``: S1 and P1 to P3, the engine's size and outline.
* ``top_place.rst``: T1 and T2.
* ``mutants_first.rst``: M1 to M11 and F2 to F4, coverage and the mutant draws
  at both levels, the write-buffer entry test and each survivor's reason.
* ``clock_tree.rst``: C1 to C4 (the engine's tree and its SRAM clocks) and X1
  to X3 (the top's tree against the engines' insertion delay). C-rows are
  after repair where the record says so; X-rows are before repair.
* ``first_pass.rst``: E1, the engine to GDS and its whole ``signoff`` run;
  E2, that run again on the same layout with the pending list; X4 and X5,
  ECO trials on the routed engine; R1, the rtl check on synthesis variants; N1,
  the engine's next flow to global routing; F1, the function checks at the
  top; T6 and T6b, the top on the engine's final views and its sign-off; T5, the top to global
  routing.
* ``top_closure.rst``: G1, T6c, T7 to T12, T13s, T13g and T13, the top's grid, clock trunk,
  repeaters, hold margin and floorplan against the misses of T6; T14, the
  detailed route that the wide trunk stalled; T15, the top to GDS on A0's
  engine views with its whole sign-off run, scan shift simulation and flat
  timing; T15s, the whole sign-off run after the bump-point and record
  fixes (``SIGNOFF PASS``); FT1, flat timing with the port budgets from
  the top's sign-off reference pins (T15's sign-off netlists and SPEF).
* ``engine_closure.rst``: A0, the engine to GDS and its sign-off
  (``SIGNOFF PASS``); A1, the engine's clock gates cloned beside their
  registers and its chains in tree order, from N1's placement to global
  routing, and the routed run that followed; A0r, A0's routed engine
  through the ECO stage and the final stage of the flow as it now is.
* ``eco_stage.rst``: X6, X6n and X6n2, the routed-database ECO stage on
  A0's engine (its slack columns are those read before the edits, its DRC
  column the router's markers when it was stopped), the cause of X4's
  and X5's markers, X6p, the router's first pass on A0's routed engine
  without an edit (stopped at 35%), X6n3, X6n3b and X6n4, the stage with
  its rule by sources on the routed engine, and X6h, the held route (kept
  nets as special wiring, changed nets' wires spliced back), and X6h2, its
  second attempt and the first ECO'd engine (its slack columns are those
  after the ECO), and X6r1 and X6r3, the incremental route on W2's routed
  engine with the check of kept wires ending off their pins' access points
  (slack before the edits; X6r1's DRC column counts the router's markers
  after pass 0, where it passed the pin that stopped W2).
* ``b1_phys.rst``: Q1 to Q5, revision B1's mapping and edits on copies of
  the placed and globally routed engine, and the mapping on A0's final
  engine.
* ``signoff.csv``: the figures of the last whole sign-off run of each level
  (W1's engine and top), written by ``scripts/signoff_figures.py`` from
  their ``report.json``.
* ``row_extent.rst``: RX1 to RX3, the bench on a coordinate generator whose
  row extent keeps a stale maximum, before and after ``geo_bad`` gained rows
  wider than the window, and ``make row-extent-bad``.
* ``ci.rst``: the time of the continuous integration run, before and after
  its steps ran side by side.
* ``signoff_all.rst``: W1, one ``make signoff`` from an empty build folder:
  both levels of A0 built and signed off (``SIGNOFF PASS`` at both), the
  project's checks on them, and B1's lines, which failed; W2, the same on
  the derived outlines, stopped by the engine's ECO route (its slack
  columns are global route's estimate after repair), and W2e, that
  engine's ECO stage again with threshold swaps (the final stage's
  extraction, worse of SS and FF); RL1, the release run that stopped at
  its first sign-off line (``--release`` with ``--record``), RL2, the
  release run; SK1, CM1 and SK1b, RL2's two misses remade at their causes
  on copies of RL2's build (A0's top from its placement, B1's top), named
  PT1 and PT2 in the messages of 805c773 and 3a8089c; RL3, the release
  run at 3a8089c; and LB1, B1's top with the landing fix on a copy of
  RL3's build. It also holds RL4 to RL9, the later ``make signoff`` runs
  (RL5 ``make signoff-b1``); RL8 at f772deb and RL9 at a1b36ee passed
  every line from an empty build folder.
* ``clock_balance.rst``: K1 to K4, the engine's clock branches brought to
  the free registers' mean with the SRAM clocks on, and the interpolator's
  operand nets split by their loads, through global routing on W1's
  placement (K1 to K3; K3's slack is before repair, where it stopped) and
  on the engine placed for the new outline (K4).
* ``engine_outline.rst``: O1 and O2, the engine on the outline derived from
  its netlist at 52% and 1.4:1, before (O1) and with (O2) the balanced
  clock tree, O2's sign-off (O2s, stopped after its timing), the ECO
  stage's hold buffers at the input ports (O2e1, O2e2) and their sign-off
  (O2e2s), U1, a trial of the top's derived outline through global routing
  on an abstract of O1's routed engine, and T16 with its sign-off (T16s),
  the top on the new engine.
* ``port_timing.rst``: PT1, the port budgets of O2's routed engine read
  before and after the SDC is read again on the extraction, beside
  sign-off's (the hold column is PT1's at SS with the SDC read again, equal
  to O2s).
* In ``eco_stage.rst``, X7 (the window check with the router's checker,
  its bad input on gcd), X8 (the check on B1's engine, the confirm session
  against tile-edge markers, repair rounds) and X9 (kept nets near the
  change left regular); their DRC column counts the markers that the check
  confirmed. In ``b1_phys.rst``, Q6 (B1's engine on W1's engine, its layer
  XOR), Q6s (its sign-off, ``SIGNOFF FAIL``), Q7 (B1's top, stopped in
  the mapper), Q8 (B1's top on W1's top, its layer XOR), Q8s (its
  sign-off without drc, ``SIGNOFF FAIL``) Q9 (the flag on fewer spare
  groups, stopped in the ECO check's repair rounds) and Q10 (pin landings
  on the top, stopped on a spare output without a landing) and Q11 (B1's engine on the new A0, stopped
  with 9 router markers). "after bb63d16" is the working
  tree that the commit after bb63d16 holds.
* ``b1_corner.rst``: CR1 to CR3, B1's engine on the new A0 with the nets
  that only lose pins trimmed and the corner repair after the window check,
  CR3s, the routing, drc and frozen checks of CR3, CR4, CR3 with A0's
  own corner spacing routed again, CR5, B1's engine on W2e's engine
  stopped in its held route, and CR6 and CR7, B1's engine from make on
  W2e's and O2e2's engines with trimmed nets in the router's markers
  routed in full and minimum areas mended, with their sign-off checks
  (CR6s, CR7s).
* ``b1_m1.rst``: L1 to L10, B1's engine with every M1 pin reached through a
  kept or new V1 via (L9's and L10's layer XOR through M1 pass; the DRC
  column counts the check's added markers, or the router's where it
  failed), and V1 and V2, the attempts at the corner spacings against
  held wiring. L10's slack is the final stage's estimate.
