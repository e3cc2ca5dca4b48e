Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. The record named in the last column gives the paths or report
lines, the diagnosis and what followed. Slack is in ps, at SS unless the
column says otherwise; hold is the worst of SS and FF. Area is the standard
cell area without fill, taps or macros.

====  ============  ========  ==================  ======  =====  =====  ========  =====  =======  ================================
Run   Commit (RTL)  PREFIXES  Stage reached       WNS     TNS    Hold   Overflow  DRC    Area     Record
====  ============  ========  ==================  ======  =====  =====  ========  =====  =======  ================================
R1    db9e665       30        synthesis           (+3)    0      n/a    n/a       n/a    5,202    ``trial_synthesis.rst``
R2    db9e665       30        timing repair       +55.9   0      -2.0   n/a       n/a    6,375    ``trial_placement.rst``
R3    db9e665       30        placement IR        n/a     n/a    n/a    n/a       n/a    6,375    ``trial_placement.rst``
R4    db9e665       30        routed, extracted   +20.9   0      +9.2   0         0      6,456    ``first_route.rst``
R5    5694b33       30        sign-off, timing    +31.4   0      +8.7   0         0      6,456    ``first_route.rst``
R6    5694b33       30        bench, mutants      n/a     n/a    n/a    n/a       n/a    n/a      ``bench_and_mutants.rst``
R7    5694b33       30        whole sign-off      n/a     n/a    n/a    0         117    6,456    ``signoff_r8.rst``
R8    dcb8b56       30        whole sign-off      +31.3   0      +12.0  0         0      6,572    ``signoff_r8.rst``
N1    dcb8b56       30        own checks, copies  n/a     n/a    n/a    n/a       n/a    n/a      ``own_checks_failing.rst``
F1    bdea749       30        bench, coverage     n/a     n/a    n/a    n/a       n/a    n/a      ``protocol_fix.rst``
F2    393e1ba       30        bench, mutants      (0)     n/a    n/a    n/a       n/a    n/a      ``protocol_fix.rst``
I1    2558b26       30        sign-off IR         n/a     n/a    n/a    n/a       n/a    6,572    ``ir.rst``
R9    b381b85       30        whole sign-off      +35.9   0      +11.5  0         0      6,652    ``signoff_r10.rst``
R10   468b160       30        whole sign-off      +34.4   0      +4.3   0         0      6,568    ``signoff_r10.rst``
I2    468b160       30        sign-off IR         n/a     n/a    n/a    n/a       n/a    6,568    ``ir.rst``
S11   57caa04       30        sign-off, timing    +29.2   0      +14.3  0         n/a    6,639    ``signoff_r11.rst``
R11   57caa04       30        whole sign-off      +29.2   0      +14.3  0         0      6,639    ``signoff_r11.rst``
I3    57caa04       30        sign-off IR         n/a     n/a    n/a    n/a       n/a    6,639    ``ir.rst``
R12   57caa04       30        release sign-off    +29.2   0      +14.3  0         0      6,639    ``signoff_r11.rst``
I4    5f2a59e       30        flow IR, placement  n/a     n/a    n/a    n/a       n/a    6,639    ``ir.rst``
V1    12e3fd3       30        view check          n/a     n/a    n/a    n/a       n/a    6,639    ``views.rst``
B1    4ee30b5       30        bench, mutants      n/a     n/a    n/a    n/a       n/a    n/a      ``bench_sizes.rst``
B2    4ee30b5       36        bench, simulator    n/a     n/a    n/a    n/a       n/a    n/a      ``bench_sizes.rst``
B3    4ee30b5       42        bench, simulator    n/a     n/a    n/a    n/a       n/a    n/a      ``bench_sizes.rst``
R13   2d2f938       30        whole sign-off      +29.2   0      +14.3  0         0      6,639    ``signoff_r13.rst``
R14   81d191c       30        release sign-off    +29.2   0      +14.3  0         0      6,639    ``signoff_r13.rst``
R15   76cee3b       30        make signoff        +29.2   0      +14.3  0         0      6,639    ``signoff_r13.rst``
N2    7ff2e03       30        views, bad copies   n/a     n/a    n/a    n/a       n/a    n/a      ``own_checks_failing.rst``
C1    b159493       30        bench, 1.0 and 1.1  n/a     n/a    n/a    n/a       n/a    n/a      ``release_1_1.rst``
U1    ef4b976       30        unit equivalence    n/a     n/a    n/a    n/a       n/a    n/a      ``release_1_1.rst``
G1    993213c       30        global route        n/a     n/a    n/a    145,254   n/a    n/a      ``release_1_1.rst``
P1    993213c       30        patch, routed       -286.3  n/a    -80.5  n/a       3,669  n/a      ``release_1_1.rst``
P2    993213c       30        patch, routed       -74.5   -497   +14.1  n/a       432    n/a      ``release_1_1.rst``
P3    993213c       30        patch, routing      n/a     n/a    n/a    n/a       4,150  n/a      ``release_1_1.rst``
L1    2b19776       30        routed, extracted   +48.1   0      +14.0  0         0      6,656    ``release_1_1.rst``
V2    2b19776       30        view check          n/a     n/a    n/a    n/a       n/a    6,656    ``release_1_1.rst``
R16   23ad401       30        whole sign-off      +66.0   0      +13.7  0         0      6,656    ``release_1_1.rst``
R17   3174f77       30        release sign-off    +66.0   0      +13.7  0         0      6,656    ``release_1_1.rst``
R18   80aa4a8       30        release sign-off    +66.0   0      +13.7  0         0      6,656    ``release_1_1.rst``
D1    5d77e33       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,656    ``release_1_1.rst``
D2    5d77e33       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,656    ``release_1_1.rst``
D3    3174f77       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,656    ``release_1_1.rst``
D4    3174f77       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,656    ``release_1_1.rst``
T1    5d77e33       30        mutant draw         n/a     n/a    n/a    n/a       n/a    n/a      ``release_1_1.rst``
T2    3174f77       30        mutant draw         n/a     n/a    n/a    n/a       n/a    n/a      ``release_1_1.rst``
P4    2abd014+      30        patch, routing      n/a     n/a    n/a    n/a       37754  n/a      ``release_1_1.rst``
P5    2abd014+      30        patch, routed       n/a     n/a    n/a    n/a       2379   n/a      ``release_1_1.rst``
P6    2abd014+      30        patch, routed       n/a     n/a    n/a    n/a       1      n/a      ``release_1_1.rst``
P7    2abd014+      30        patch, routed       n/a     n/a    n/a    n/a       1      n/a      ``release_1_1.rst``
P8    2abd014+      30        patch, routed       -108.8  -1140  +14.8  n/a       1      n/a      ``release_1_1.rst``
P9    c7a8dc4       30        patch, routed       -68.4   -781   -9.7   n/a       719    n/a      ``release_1_1.rst``
P10   e771e6d       30        patch, routed       -89.3   -1010  +14.8  n/a       0      n/a      ``release_1_1.rst``
P11   e771e6d+      30        patch, routing      n/a     n/a    n/a    n/a       2597   n/a      ``release_1_1.rst``
P12   e771e6d       30        patch, routed       -84.6   -967   +14.8  n/a       0      n/a      ``release_1_1.rst``
E12   e771e6d       30        patch ECO, routed   -17.2   -39    n/a    n/a       38     n/a      ``release_1_1.rst``
P13   bda21e3       30        patch, routed       -93.8   -1099  +14.8  n/a       0      n/a      ``release_1_1.rst``
E13   bda21e3       30        patch ECO, routing  n/a     n/a    n/a    n/a       1      n/a      ``release_1_1.rst``
P14   9f7ddb7       30        patch, routed       -111.7  -1116  +14.8  n/a       0      n/a      ``release_1_1.rst``
E14   9f7ddb7       30        patch ECO, routed   +18.5   0      +14.8  n/a       0      6,693    ``release_1_1.rst``
V3    697ddb7       30        view check          n/a     n/a    n/a    n/a       n/a    6,693    ``release_1_1.rst``
R19   697ddb7       30        whole sign-off      +41.3   0      +14.4  0         0      6,693    ``release_1_1.rst``
R20   35e1703       30        release sign-off    +41.3   0      +14.4  0         0      6,693    ``release_1_1.rst``
D5    35e1703       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_1.rst``
D6    35e1703       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_1.rst``
D7    35e1703       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_1.rst``
D8    35e1703       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_1.rst``
T3    35e1703       30        mutant draw         n/a     n/a    n/a    n/a       n/a    n/a      ``release_1_1.rst``
T4    35e1703       30        mutant draw         n/a     n/a    n/a    n/a       n/a    n/a      ``release_1_1.rst``
B4    c401f6e       36        gate check          n/a     n/a    n/a    n/a       n/a    n/a      ``bench_36.rst``
B5    c401f6e       30        gate check          n/a     n/a    n/a    n/a       n/a    n/a      ``bench_36.rst``
B6    c401f6e       30        bench, mutants      n/a     n/a    n/a    n/a       n/a    n/a      ``bench_36.rst``
B7    c401f6e       36        bench, mutants      n/a     n/a    n/a    n/a       n/a    n/a      ``bench_36.rst``
B8    c401f6e+      36        gate check, mutant  n/a     n/a    n/a    n/a       n/a    n/a      ``bench_36.rst``
B9    c401f6e+      36        gate check, mutant  n/a     n/a    n/a    n/a       n/a    n/a      ``bench_36.rst``
B10   c401f6e+      36        gate check, mutant  n/a     n/a    n/a    n/a       n/a    n/a      ``bench_36.rst``
X1    35e8b28       36        routed, extracted   +23.1   0      +14.8  n/a       n/a    n/a      ``lpm36.rst``
X2    3b6c186       36        routed, extracted   +25.0   0      +14.9  n/a       n/a    n/a      ``lpm36.rst``
X3    9f05f06       36        flow IR, placement  n/a     n/a    n/a    n/a       n/a    n/a      ``lpm36.rst``
X4    9f05f06       36        routed, extracted   +58.4   0      +14.1  0         0      7,723    ``lpm36.rst``
X5    c401f6e       36        routed, extracted   +58.4   0      +14.1  0         0      7,723    ``lpm36.rst``
R21   738dcef       30        make signoff        +41.3   0      +14.4  0         0      6,693    ``release_1_2.rst``
R22   c401f6e       36        whole sign-off      +78.2   0      +13.6  0         0      7,723    ``lpm36.rst``
R23   009d0c7       36        release sign-off    +78.2   0      +13.6  0         0      7,723    ``lpm36.rst``
R24   009d0c7       30        release sign-off    +41.3   0      +14.4  0         0      6,693    ``release_1_2.rst``
D9    009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D10   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D11   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D12   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D13   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D14   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D15   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D16   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D17   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D18   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D19   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D20   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D21   009d0c7+      36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D22   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D23   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D24   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D25   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D26   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D27   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D28   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D29   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D30   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D31   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D32   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D33   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D34   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D35   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D36   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D37   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D38   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D39   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D40   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D41   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D42   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D43   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D44   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D45   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D46   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D47   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D48   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D49   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D50   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D51   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D52   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D53   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D54   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D55   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D56   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D57   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D58   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D59   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D60   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D61   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D62   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D63   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D64   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D65   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D66   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D67   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D68   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D69   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D70   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D71   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D72   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D73   f01f20a       36        sign-off DRC draw   n/a     n/a    n/a    n/a       0      7,723    ``release_1_2.rst``
D74   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D75   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D76   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D77   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D78   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D79   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D80   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D81   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
D82   738dcef       30        sign-off DRC draw   n/a     n/a    n/a    n/a       0      6,693    ``release_1_2.rst``
V4    4504c28       36        views, view check   n/a     n/a    n/a    n/a       n/a    7,723    ``release_1_3.rst``
V5    4504c28       30        views, view check   n/a     n/a    n/a    n/a       n/a    6,693    ``release_1_3.rst``
A1    4504c28       30        top routing trial   n/a     n/a    n/a    n/a       0      n/a      ``release_1_3.rst``
A2    4504c28       30        top routing trial   n/a     n/a    n/a    n/a       508    n/a      ``release_1_3.rst``
A3    4504c28       36        top routing trial   n/a     n/a    n/a    n/a       0      n/a      ``release_1_3.rst``
A4    4504c28       36        top routing trial   n/a     n/a    n/a    n/a       141    n/a      ``release_1_3.rst``
N3    fdd458e       30, 36    own checks, copies  n/a     n/a    n/a    n/a       n/a    n/a      ``release_1_3.rst``
R25   4504c28       36        release sign-off    +78.2   0      +13.6  0         0      7,723    ``release_1_3.rst``
R26   4504c28       30        release sign-off    +41.3   0      +14.4  0         0      6,693    ``release_1_3.rst``
N4    ecf6658       30, 36    own checks, copies  n/a     n/a    n/a    n/a       n/a    n/a      ``release_1_3.rst``
R27   ecf6658       36        release sign-off    +78.2   0      +13.6  0         0      7,723    ``release_1_3.rst``
R28   ecf6658       30        release sign-off    +41.3   0      +14.4  0         0      6,693    ``release_1_3.rst``
Q1    d2a22ea       30        status bound        n/a     n/a    n/a    n/a       n/a    n/a      ``status_bound.rst``
Q2    d2a22ea       36        status bound        n/a     n/a    n/a    n/a       n/a    n/a      ``status_bound.rst``
====  ============  ========  ==================  ======  =====  =====  ========  =====  =======  ================================

The area of R2 and R3 includes the tap cells. The WNS of R1 is the synthesis tool's own estimate of the placed design. R2
and R3 time the placed design with ideal clocks. R4 is the flow's own
extracted timing, R5, R7 and R8 the sign-off command's. The DRC count of R7
is the number of markers in rules that stock blocks do not break, on the
windows that the deck ran on. N1 runs the project's own checks on the R8
build and on bad copies of their inputs.
I1, I2 and I3 run only the sign-off command's IR check, from a scratch copy
of the limits without the two rows of macro power 0, which the command
rightly refuses, and are not sign-off runs. The corrected limits leave those
rows out, and R13 is the first whole run with power and IR. S11 runs its
slack and electrical checks alone. I4 is the flow's own IR analysis at
placement, V1 the view check, and B1 to B3 the bench at three sizes.
B4 and B5 are the capture gate check at lpm36 and lpm, B6 and B7 the
sign-off command's function checks at each level, and B8 to B10 the
capture gate check on scratch copies of the RTL with one mutant each. R15 is
``make signoff`` in a fresh clone, from synthesis to the whole sign-off run.
C1 runs the release 1.1 testbench on both releases' RTL, and D1 to D4 and
T1 and T2 are the review draws of the sign-off command's DRC and mutants on
L1 with other seeds. G1 and P1 to P3 are
the layouts of release 1.1 that did not close (G1's overflow is the first
global route's, in tracks; P1 to P3 count router violations in the DRC
column), and L1 is the rebuild that R16 to R18 signed off. L1's figures are
the flow's own extraction. P4 to P14 are patches of release 1.0's routed
layout inside its abstract, and E12 to E14 the timing ECO on a patch, with
router violations at the end in the DRC column (P4 at the start, P11 and E13
when stopped) and the flow's own extraction; a commit marked + ran with
changes that the record describes. E14 is release 1.1's layout, which R19
signed off and R20 released, V3 its view check, and D5 to D8 and T3 and
T4 the review draws on it.
X1 to X5 are the layouts of the derivative ``lpm36`` with the flow's own
extraction, and X3 the flow's IR at its placement; X5 rebuilt X4 on a new
machine with the same figures. R21 is ``make signoff`` of release 1.1 in a
fresh clone. R22 recorded ``lpm36``'s figures, and R23 and R24 are the
release runs of release 1.2 for ``lpm36`` and ``lpm``, in one tree.
D9 to D82 are DRC draws with other seeds on the layouts of release 1.2: the ``lpm`` draws in the fresh clone of R21, and the ``lpm36`` draws on X5 in this tree, D9 to D21 around commit 009d0c7 (marked +, with later documents only) and the later ones at f01f20a.
V4 and V5 are the views and view checks of release 1.3 on X5 and E14, A1 to
A4 the top routing trials around each block's new abstract and release
1.2's (router violations at the end in the DRC column), N3 the bad-input
suite with release 1.2's abstracts among its cases, and R25 and R26 the
first release runs of release 1.3 for ``lpm36`` and ``lpm``, in one tree.
N4, R27 and R28 ran again after the layout hooks, on the same layouts
rebuilt byte for byte; R27 and R28 are the release runs of release 1.3.
Q1 and Q2 run the bench's status bound at both sizes: the longest update
sequence alone and six times back to back, against the interface's 519
cycles and, as the failing case, 518.
