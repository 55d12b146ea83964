Partition runs
==============

Each row is one run of the partition flow, ``make lane`` or ``make table`` or
one of their stages (see the Makefile), from the files that were in the tree
at the time. The records below give the cause and the outcome of the runs that
decided something.

WNS and TNS are setup slacks at the slow corner (SS, 0.63 V, 100 C), hold the
worst hold slack at the slow and fast corners. Up to placement all three are
taken with ideal clocks, 22 ps setup and 8 ps hold uncertainty and 5% derates
on cells and nets (10% on the SRAMs). A synthesis row gives the estimate of
the synthesis itself. From the clock tree on the clocks are propagated, and
a route row is read after global routing with its estimates, a final row on
the extracted database and a sign-off row from the sign-off command. Overflow
counts the global route's edges short of tracks, DRC the router's violations
and the kit deck's markers ("ok" where a whole sign-off run passed its drc
check). Area is the standard-cell area without taps,
cells the standard cells without taps.

==========  ============  ==========  ======  ======  =======  ========  ===  ======  ======
run         level         stage       WNS ps  TNS ps  hold ps  overflow  DRC  area    cells
                                                                              um2
==========  ============  ==========  ======  ======  =======  ========  ===  ======  ======
table-1     tunnel_table  synthesis   +2      0       --       --        --   851     5,644
lane-1      encap_lane    synthesis   +2      0       --       --        --   8,838   52,429
table-2     tunnel_table  placement   +37.4   0       +3.8     --        --   1,095   7,660
table-3     tunnel_table  placement   +36.2   0       +2.2     --        --   1,184   8,356
table-4     tunnel_table  placement   +38.1   0       +2.6     --        --   1,171   8,071
lane-2      encap_lane    placement   +24.8   0       +5.6     --        --   10,758  58,961
lane-3      encap_lane    placement   +28.6   0       +4.2     --        --   10,732  58,542
lane-4      encap_lane    synthesis   +1      0       --       --        --   8,847   52,265
lane-4      encap_lane    placement   +37.4   0       +5.2     --        --   10,749  58,508
table-5     tunnel_table  synthesis   +2      0       --       --        --   858     5,722
table-5     tunnel_table  placement   +38.4   0       +1.7     --        --   1,180   8,392
lane-5      encap_lane    synthesis   +1      0       --       --        --   8,858   52,458
lane-5      encap_lane    placement   -12.8   -16.9   +5.4     --        --   10,743  58,525
top-1       top           synthesis   -6      --      --       --        --   5,460   35,950
top-2       top           placement   -452.2  -2.3e6  +6.2     --        --   7,644   49,365
top-3       top           placement   -485.8  -1.2e5  +6.3     2,309     --   7,585   49,908
top-4       top           placement   -249.1  -44385  +6.3     339       --   7,546   49,791
top-5       top           placement   -460.3  -55706  +6.1     25,676    --   7,570   50,091
top-6       top           placement   --      --      --       --        --   --      --
top-7       top           placement   --      --      --       --        --   --      --
top-8       top           synthesis   -3      --      --       --        --   5,972   40,221
top-8       top           placement   -186.4  -7506   +4.1     532       --   8,049   53,581
top-9       top           placement   -399.1  -54641  +5.4     --        --   8,051   53,458
top-10      top           placement   -229.2  -18888  +5.5     --        --   8,068   53,656
top-11      top           synthesis   +1      --      --       --        --   5,902   38,936
top-11      top           placement   -177.8  -7084   +4.0     1,859     --   8,069   53,046
lane-6      encap_lane    clock tree  -107.8  -23947  -24.8    --        --   12,001  75,415
table-6     tunnel_table  clock tree  -99.4   -31863  -9.4     --        --   1,232   9,192
ci-1        encap_lane    placement   -53.3   --      --       --        --   --      --
ci-1        tunnel_table  placement   -50.2   --      --       --        --   --      --
ci-1        top           placement   -82.4   --      --       --        --   --      --
lane-7      encap_lane    placement   -53.3   -66.8   +0.6     --        --   10,837  59,921
lane-7      encap_lane    clock tree  -92.2   -5006   +1.3     --        --   11,391  67,199
lane-7      encap_lane    route       -91.4   -5549   +1.1     0         0    11,612  70,450
lane-7      encap_lane    final       -53.7   -4975   +2.2     --        0    11,612  70,450
lane-7      encap_lane    sign-off    -52.2   -4892   +1.4     --        0    11,612  70,450
table-7     tunnel_table  placement   -50.2   -3673   +1.2     --        --   1,178   8,708
table-7     tunnel_table  clock tree  -73.3   -13213  +1.0     --        --   1,232   9,192
table-7     tunnel_table  route       -104.3  -7749   +1.4     0         0    1,339   9,637
table-7     tunnel_table  final       -78.0   -6206   -7.0     --        0    1,339   9,637
table-8     tunnel_table  final       -77.8   -4408   +4.4     --        0    1,358   9,723
table-8     tunnel_table  sign-off    -68.6   -379    +0.2     --        0    1,358   9,723
lane-8      encap_lane    final       -53.7   -4989   +2.2     --        0    11,732  72,518
lane-8      encap_lane    sign-off    -51.9   -4871   +1.2     --        0    11,732  72,518
lane-9      encap_lane    final       -53.7   -4987   +2.2     --        0    11,612  70,451
lane-9      encap_lane    sign-off    -52.2   -4928   +1.4     --        0    11,612  70,451
table-9     tunnel_table  final       -77.8   -4340   +4.2     --        0    1,358   9,723
table-9     tunnel_table  sign-off    -68.6   -366    +0.3     --        0    1,358   9,723
ci-2        encap_lane    final       -53.7   -4987   +2.2     --        0    11,612  70,451
ci-2        tunnel_table  final       -77.8   -4340   +4.2     --        0    1,358   9,723
ci-2        top           placement   -82.4   -2502   +6.1     --        --   8,306   54,797
lane-10     encap_lane    final       -37.9   -12019  -9.4     --        0    12,114  77,078
lane-10     encap_lane    sign-off    -30.0   -4713   -12.5    --        --   12,114  77,078
table-10    tunnel_table  final       -66.4   -19126  -0.8     --        0    --      9,476
top-21      top           placement   +44.4   0       +8.4     --        --   --      53,820
top-12      top           placement   -86.5   -3440   +3.7     --        --   8,353   --
top-17      top           route       -146.0  -24147  -94.4    0         --   13,443  --
top-17      top           final       -200.0  -69271  -86.9    --        0    13,560  --
top-18      top           route       -548.3  -1.6e5  -93.8    0         --   13,567  --
top-19      top           final       -238.4  -1.7e5  -32.4    --        0    10,222  77,768
top-22      top           final       -242.5  -1.2e5  -1.7     --        0    10,083  75,856
part-1      encap_lane    final       -8.5    -1539   +7.3     --        0    --      77,375
part-1      encap_lane    sign-off    -9.6    --      --       --        --   --      77,375
part-4      encap_lane    final       -8.7    -2222   +5.7     --        0    --      77,150
part-4      encap_lane    sign-off    -6.4    --      +2.2     --        --   --      77,150
part-2      tunnel_table  route       -360.2  --      --       --        --   --      10,105
part-3      tunnel_table  final       -61.2   -16402  +6.2     --        0    --      9,595
part-4      tunnel_table  final       -37.7   -5411   +3.6     --        0    --      9,383
part-4      tunnel_table  sign-off    -18.8   --      +0.9     --        --   --      9,383
ci-4        encap_lane    final       -35.2   --      -10.0    --        0    --      --
ci-4        tunnel_table  final       -47.7   --      +0.6     --        0    --      --
ci-4        top           final       -130.3  --      -101.7   --        0    --      --
closure-0   tunnel_table  final       -47.7   -12764  +0.6     0         0    1,311   9,780
closure-0   tunnel_table  sign-off    -30.2   --      +2.1     --        --   1,311   9,780
closure-1   tunnel_table  final       -49.4   -16966  -2.3     --        --   1,337   9,238
closure-1   tunnel_table  sign-off    -14.3   --      -0.1     --        --   1,337   9,238
closure-2   tunnel_table  route       -293.0  -1.7e5  -2.8     --        --   1,503   11,756
closure-3   tunnel_table  final       -35.8   -5541   +4.6     --        --   1,394   10,074
closure-4   tunnel_table  final       -38.2   -4081   -5.2     0         0    1,514   11,299
closure-4   tunnel_table  sign-off    -26.3   --      -5.8     --        --   1,514   11,299
closure-5   tunnel_table  final       -69.4   -24317  +5.5     --        --   1,262   9,651
closure-6   tunnel_table  final       -63.0   -15978  +3.0     --        --   1,334   9,736
closure-7   tunnel_table  final       -37.9   -7062   +0.8     --        --   1,402   10,308
closure-8   tunnel_table  final       -52.7   -6306   +2.3     --        --   --      --
closure-9   tunnel_table  final       -59.4   -13152  +1.5     --        --   --      9,900
closure-10  tunnel_table  final       -48.0   -10099  -0.4     --        --   1,409   9,918
close-0     encap_lane    clock tree  -25.4   -4674   -14.6    --        --   11,753  71,529
close-0     encap_lane    final       -35.2   -6481   -10.0    --        0    11,994  75,090
close-1     encap_lane    clock tree  -21.1   -2350   -12.2    --        --   11,281  63,939
close-1     encap_lane    final       -21.6   -2056   -15.3    --        0    11,448  66,441
close-1     encap_lane    sign-off    -24.3   -2704   -15.2    --        --   11,448  66,441
close-2     encap_lane    final       -6.4    -63     -12.4    --        --   11,499  66,552
close-2     encap_lane    sign-off    -17.0   -362    -7.2     --        --   11,499  66,552
close-3     encap_lane    clock tree  -11.1   -419    -12.0    --        --   11,309  63,502
close-3     encap_lane    final       -16.4   -1010   -5.0     --        0    11,501  66,910
close-3     encap_lane    sign-off    -12.9   -454    -9.4     --        --   11,501  66,910
lane-11     encap_lane    sign-off    -34.2   -4610   -11.9    --        0    11,994  75,090
table-11    tunnel_table  sign-off    -30.2   -870    +2.1     --        0    1,311   9,780
lane-12     encap_lane    final       -27.1   -1642   -12.3    --        --   11,664  69,861
table-12    tunnel_table  final       -64.8   -18210  -1.1     --        --   1,311   9,786
top-23      top           route       --      --      --       8,310     --   --      --
top-24      top           route       --      --      --       8,254     --   --      --
top-25      top           final       -189.9  -1.7e5  -100.0   --        --   10,999  86,575
top-26      top           final       -183.9  -2.1e5  -103.6   --        --   11,124  88,428
lane-13     encap_lane    final       -6.3    -19     -6.2     0         0    11,474  65,684
lane-13     encap_lane    sign-off    -3.5    -8      -8.0     --        --   11,474  65,684
table-13    tunnel_table  final       -48.7   --      +2.3     --        --   --      9,981
table-14    tunnel_table  final       -40.3   -5105   -6.6     0         0    1,467   10,381
top-27      top           final       -130.1  -2.2e5  -76.6    --        0    --      92,096
top-28      top           final       -107.9  -25345  -9.5     0         0    10,532  83,262
top-29      top           final       -55.3   -1.2e5  -11.2    --        --   --      80,693
top-30      top           final       -115.0  -8992   -16.2    --        0    10,337  81,082
top-31      top           final       -32.1   -2787   -9.8     --        0    --      75,981
top-32      top           final       -32.1   -2787   -9.8     --        0    --      75,981
top-33      top           final       -86.8   -27740  +1.3     --        0    --      77,714
top-pdn1    top           final       -37.3   -23253  -2.7     --        0    --      71,536
ci-7        encap_lane    final       -6.3    -19     -6.2     --        0    11,474  65,684
ci-7        tunnel_table  final       -40.3   -5105   -6.6     --        0    1,467   10,381
ci-7        top           final       -32.1   -2787   -9.8     --        0    --      75,981
lane-13     encap_lane    whole run   -3.5    -8      -8.0     --        0    11,474  65,684
table-14    tunnel_table  whole run   -27.0   -734    -8.4     --        0    1,467   10,381
top-28      top           whole run   -103.8  -69640  -49.6    --        --   10,532  83,262
top-34      top           final       -120.1  -4339   -10.1    --        0    --      76,262
top-35      top           final       -171.5  -26554  -20.2    --        0    --      77,841
top-37      top           final       -82.1   --      -72.0    --        0    --      --
top-36      top           final       -67.1   -53484  +5.2     --        0    --      --
top-43      top           final       -167.3  --      -9.3     --        0    --      --
top-44      top           final       -50.0   -11530  -17.9    --        0    --      89,438
lane-28     encap_lane    final       -4.5    --      +3.3     --        0    --      --
lane-28     encap_lane    whole run   -2.0    -9      pass     --        0    11,578  --
table-25    tunnel_table  whole run   pass    0       pass     --        0    1,415   --
lane-29     encap_lane    final       +0.7    0       +2.2     --        0    --      --
lane-29     encap_lane    sign-off    +1.4    0       +6.3     --        --   --      --
table-26    tunnel_table  final       -13.6   --      --       --        0    --      --
table-26    tunnel_table  whole run   pass    0       pass     --        0    1,415   --
top-47      top           cts         -18.6   -121    -28.5    --        --   9,689   65,207
top-48      top           route       --      --      --       24,695    --   --      --
top-49      top           route       --      --      --       3,239     --   --      --
top-50      top           route       -126.3  -6164   -111.6   102       --   --      --
top-51      top           final       -40.3   -9905   -8.2     --        0    9,963   70,176
top-51      top           whole run   -56.5   -78510  -39.6    --        ok   9,963   70,176
top-52      top           final       -46.4   -9800   -2.6     --        0    --      73,106
top-54      top           final       -47.5   -5949   -22.2    --        0    --      --
top-55      top           final       -144.4  -46242  -3.0     --        0    10,191  70,881
top-56      top           final       -211.2  -55241  -2.2     --        0    --      --
top-57      top           placement   --      --      --       --        --   --      --
top-61      top           final       -74.9   -22550  -0.3     --        0    --      71,512
top-62      top           final       -212.6  -67932  -2.5     --        0    10,102  71,555
top-80      top           final       -24.4   -12454  -9.4     --        0    10,054  71,263
top-81      top           final       -46.4   -23138  -0.5     --        0    10,316  73,692
top-82      top           final       -51.9   --      -52.4    --        0    --      --
top-83      top           final       -23.9   -10917  -10.8    --        0    --      --
top-85      top           cts         --      --      --       --        --   --      --
top-90      top           final       -49.8   --      -38.2    --        0    --      --
top-90      top           sign-off    -48.0   -1.3e5  -39.9    --        --   --      --
top-91      top           final       -60.8   --      -24.6    --        0    --      --
top-91      top           sign-off    -59.8   -2.0e5  -24.9    --        --   --      --
lane-30     encap_lane    whole run   +1.4    0       +6.3     --        ok   11,551  66,480
table-27    tunnel_table  whole run   +4.6    0       +8.1     --        ok   1,415   10,543
top-84      top           final       -24.4   -12454  -9.4     --        0    10,054  71,263
top-84      top           whole run   -48.3   -77990  -60.9    --        ok   10,054  71,263
top-92      top           eco         --      --      --       --        --   --      --
top-93      top           final       -91.7   -16327  +0.2     --        0    --      --
top-94      top           final       -41.8   -9843   -2.0     --        0    --      --
top-95      top           final       -31.7   -1886   -1.5     --        0    --      --
top-95      top           sign-off    -56.6   -32220  -60.1    --        --   --      --
top-96      top           final       -21.9   -774    -10.8    --        0    --      --
top-96      top           sign-off    -45.1   -57770  -56.2    --        --   --      --
top-97      top           final       -29.2   -168    -1.2     --        0    --      --
top-97      top           sign-off    -50.5   -43930  -60.6    --        --   --      --
top-98      top           final       -19.5   -120    -1.2     --        0    10,076  71,508
top-98      top           sign-off    -45.4   -45160  -60.6    --        --   10,076  71,508
top-100     top           final       -18.5   -44     -1.3     --        0    --      --
top-101     top           final       -20.0   -79     +0.8     --        0    9,994   69,991
top-101     top           sign-off    -52.8   -37610  -61.8    --        --   9,994   69,991
lane-31     encap_lane    whole run   +1.4    0       +6.3     --        ok   11,551  66,480
table-28    tunnel_table  whole run   +4.6    0       +8.1     --        ok   1,415   10,543
top-99      top           whole run   -45.4   -45160  -60.6    --        ok   10,076  71,508
top-102     top           final       -52.0   -1.5e5  -59.4    --        0    10,351  75,937
top-103     top           final       -134.4  -3691   +0.2     --        0    --      67,814
lane-32     encap_lane    whole run   +1.4    0       +6.3     --        ok   11,551  66,480
table-29    tunnel_table  whole run   +4.6    0       +8.1     --        ok   1,415   10,543
top-104     top           whole run   -52.8   -37610  -61.8    --        ok   9,994   69,991
top-105     top           final       -53.4   --      -52.5    --        0    --      --
top-106     top           final       -74.5   --      -2.1     --        0    --      --
top-107     top           final       -27.5   --      -87.4    --        0    --      --
top-108     top           final       -30.0   --      -82.2    --        0    --      --
top-109     top           final       -15.2   --      -60.5    --        0    --      --
top-110     top           final       -21.1   --      -63.0    --        0    --      --
top-111     top           final       -24.5   --      -61.8    --        0    --      --
top-112     top           final       -12.1   --      -64.8    --        0    --      --
lane-33     encap_lane    final       +2.4    0       +2.9     --        0    12,369  69,876
top-113     top           final       -21.8   -569    -84.4    --        0    9,712   64,066
top-113     top           sign-off    +0.6    0       -87.8    --        --   9,712   64,066
top-114     top           final       -48.0   -1009   +1.6     --        0    9,931   67,782
top-114     top           sign-off    -63.2   --      -43.5    --        --   9,931   67,782
top-115     top           final       -81.2   -30046  -0.7     --        0    10,527  77,211
top-116     top           final       -21.8   -569    -84.4    --        0    9,712   64,066
lane-33     encap_lane    whole run   +3.5    0       +7.2     --        ok   12,369  69,876
table-31    tunnel_table  whole run   +4.6    0       +8.1     --        ok   1,415   10,543
top-116     top           whole run   +0.6    0       -87.8    --        --   9,712   64,066
top-117     top           final       -48.0   -1009   +1.6     --        0    9,931   67,782
top-118     top           final       -16.1   -458    +1.8     --        --   9,946   68,726
top-119     top           final       -50.1   -5909   -13.2    --        0    10,062  69,272
top-119     top           sign-off    -46.6   --      -21.8    --        --   10,062  69,272
top-120     top           final       -43.8   -811    -4.3     --        0    --      --
top-121     top           final       -95.5   --      -10.8    --        0    --      --
top-122     top           final       -214.9  --      +2.4     --        0    --      --
top-123     top           final       -41.0   --      -16.8    --        0    --      --
top-123     top           sign-off    -50.9   --      -29.0    --        --   --      --
top-124     top           final       -78.8   --      -7.8     --        0    --      --
top-125     top           final       -98.8   --      -1.0     --        0    --      --
top-126     top           final       -80.6   --      -9.6     --        0    --      --
top-127     top           final       -37.9   --      -12.3    --        0    --      --
top-127     top           sign-off    -39.9   --      -23.6    --        --   --      --
top-128     top           final       -56.4   --      -6.4     --        0    --      --
top-128     top           sign-off    -54.6   --      -21.8    --        --   --      --
top-129     top           final       -75.9   --      -30.8    --        0    --      --
top-129     top           sign-off    -68.2   --      -40.9    --        --   --      --
top-130     top           final       -117.8  --      -30.9    --        0    --      --
top-131     top           final       -126.5  --      -15.1    --        0    --      --
top-131     top           sign-off    -117.0  --      -22.1    --        --   --      --
top-132     top           final       -87.8   --      -14.2    --        0    --      --
top-132     top           sign-off    -85.8   --      -15.4    --        --   --      --
top-133     top           final       -73.3   --      -21.3    --        0    --      --
top-133     top           sign-off    -71.5   --      -23.0    --        --   --      --
top-134     top           final       -56.4   --      -6.4     --        0    --      --
top-135     top           final       -123.8  -13864  +4.3     --        0    10,173  71,282
top-135     top           sign-off    -122.3  --      -8.0     --        --   10,173  71,282
top-136     top           final       -83.5   -14162  +4.9     --        0    10,246  72,403
top-136     top           sign-off    -69.6   --      -10.5    --        --   10,246  72,403
top-137     top           final       -123.6  -13910  +4.4     --        0    10,158  71,041
top-136     top           whole run   -69.6   -8301   -10.5    --        ok   10,246  72,403
top-138     top           final       -74.8   --      +4.4     --        0    --      --
top-138     top           sign-off    -68.2   -6897   -11.8    --        --   --      --
top-139     top           final       -191.7  -98912  +0.8     --        --   --      --
top-139     top           sign-off    -70.7   -1972   -8.6     --        --   --      --
top-140     top           final       -164.0  --      -0.9     --        --   --      --
top-140     top           sign-off    -94.5   -3323   -14.2    --        --   --      --
top-141     top           final       -36.7   --      -21.0    --        --   --      --
top-141     top           sign-off    -34.3   -4596   -31.8    --        --   --      --
top-142     top           final       -55.7   --      -25.5    --        --   --      --
top-142     top           sign-off    -64.3   -675    -15.7    --        --   --      --
top-143     top           final       -29.2   --      -3.9     --        --   --      --
top-143     top           sign-off    -35.9   -274    -15.7    --        --   --      --
top-144     top           final       -30.6   --      -4.4     --        --   --      --
top-144     top           sign-off    -40.3   -330    -15.4    --        --   --      --
top-145     top           final       -24.3   --      -3.0     --        --   --      --
top-145     top           sign-off    -29.7   -192    -8.8     --        --   --      --
top-146     top           final       -18.3   --      -6.1     --        --   --      --
top-147     top           final       -15.8   --      -1.7     --        --   --      --
top-147     top           sign-off    -16.8   -371    -10.2    --        --   --      --
top-148     top           final       -24.3   --      -3.0     --        --   --      --
top-149     top           final       -27.5   -7340   -4.4     --        0    10,660  77,819
top-149     top           sign-off    -27.1   -422    -7.5     --        --   10,660  77,819
top-150     top           final       -34.0   -5195   -3.2     --        0    10,607  77,053
top-150     top           sign-off    -34.3   -593    -7.6     --        --   10,607  77,053
top-150     top           whole run   -34.3   -593    -7.6     --        ok   10,607  77,053
top-151     top           final       -26.3   -562    -6.7     --        --   10,389  --
top-151     top           sign-off    -30.1   --      -5.6     --        --   10,389  --
top-158     top           final       -25.7   -639    -3.0     --        --   10,035  --
top-158     top           sign-off    -28.0   --      -7.4     --        --   10,035  --
top-161     top           sign-off    -1.8    --      +3.3     --        --   10,062  --
top-162     top           sign-off    -2.3    --      +3.1     --        --   9,991   --
top-164     top           sign-off    -1.2    --      +6.3     --        --   10,009  --
top-165     top           sign-off    -1.9    --      +3.1     --        --   9,995   --
top-167     top           final       -18.3   -239    -1.3     --        0    9,961   68,695
top-167     top           sign-off    +2.7    0       +3.2     --        --   9,961   68,695
top-168     top           final       -18.3   -239    -1.3     --        0    9,961   68,695
top-168     top           whole run   +2.7    0       +3.2     --        ok   9,961   68,695
top-169     top           final       -21.6   -652    -1.2     --        --   --      --
top-170     top           final       -19.8   -264    -1.3     --        --   --      --
top-170     top           sign-off    -2.2    --      +0.5     --        --   --      --
top-179     top           final       -19.3   -283    -4.8     --        0    9,918   68,543
top-179     top           sign-off    +0.9    0       +1.3     --        --   9,918   68,543
top-179     top           whole run   +0.9    0       +1.3     --        ok   9,918   68,543
lane-34     encap_lane    whole run   +3.5    0       +7.2     --        ok   12,369  69,876
table-32    tunnel_table  whole run   +4.6    0       +8.1     --        ok   1,415   10,543
top-182     top           final       -19.3   -283    -4.8     --        0    9,918   68,543
top-182     top           whole run   +0.9    0       +1.3     --        ok   9,918   68,543
top-184     top           final       -21.5   -313    -1.0     --        --   10,010  69,532
top-185     top           final       -21.5   -315    -1.0     --        --   10,019  69,703
top-186     top           final       -21.5   -313    -1.0     --        --   10,008  69,517
top-188     top           final       -13.3   -112    +2.0     --        0    9,918   68,543
top-188     top           sign-off    +2.0    0       +1.3     --        --   9,918   68,543
lane-35     encap_lane    whole run   +3.5    0       +7.2     --        ok   12,369  69,876
table-33    tunnel_table  whole run   +4.6    0       +8.1     --        ok   1,415   10,543
top-189     top           final       -13.3   -112    +2.0     --        0    9,918   68,543
top-189     top           whole run   +2.0    0       +1.3     --        ok   9,918   68,543
==========  ============  ==========  ======  ======  =======  ========  ===  ======  ======

Records
-------

* ci-1 is the CI run of commit 96ef567 on a clean clone: partition
  bus ports keep a quarter of the period inside the partition, counters count
  at the pins. Only WNS was read from its gate reports.
* ci-2 is the CI run of commit 7b13d95 on a clean clone, the first with the
  partitions taken through detailed routing, the routed repair and views
  (1,389 s in all). Its routed partitions equal lane-9 and table-9 figure
  for figure, and the gate read no router violation at either.

* ``rtl_timing.rst``: the RTL changes for the bus ports, ``tbl_drained``,
  the top's counters and the assertions (lane-10, table-10, top-21; the
  lane's sign-off row is ``--only slack``). Run targets-2 repeats the target
  checks and flat timing on them at commit addb441.
* ``top_routing.rst``: the top's scan chains, H-tree, routing, routed repair
  and GDS (top-12 to top-19, on the partitions of lane-9 and table-9 and the
  top RTL before the counter change); top-22 is the same flow in the main
  build on the RTL of lane-10 and table-10, whose sign-off run stopped in
  five checks on a cell and a wire of one name (fixed since).
* ``partition_closure.rst``: bus port registers in regions beside their pins
  and the hold budget of each bus split between its ends (part-1 to part-4;
  sign-off rows are ``--only slack,electrical``; part-1's hold passed there
  without a figure in its record).
* ``table_closure.rst``: the table's response registers in regions beside
  their pins in each replica's channel, its tree's skew bound, and the final
  report's reference register (closure-0 to closure-10, closure-0 being
  commit ae57218 rebuilt; sign-off rows are ``--only slack,electrical``).
* ``mutants_coverage.rst``: tests for the table's surviving mutants, the
  table's own bench, and coverage at every level.
* ci-4 is the CI run of commit ffc59f5 on a clean clone (2,813 s, exit 0),
  the first with every level through detailed routing and the bus inputs'
  minimum delay back at 0.
* ``top_signoff.rst``: the top's first whole sign-off run (top-22), which
  stopped in the checks that read its routed netlist on a cell and a net of
  one name, and had no verdict when the session ended.
* ci-5, ci-6 and ci-7 are CI runs on clean clones of commits 14f2450,
  6926473 and ed2b56c (about 27, 23 and 19 minutes, each exit 0); ci-7's
  routed figures equal lane-13, table-14 and top-31.
* ``top_ports.rst``: the skids' clock-gate enables, the egress skid's select
  copies and the lanes' own write-bus registers (RTL of commits 660476c,
  61b4a8a and 40de132), and the trials top-34 and top-35 that were not kept;
  top-44 is commit 40de132, lane-28 and table-25 its whole partition runs.
* ``lane_ingress_hold.rst``: the routed repair's hold cells on ends that
  already met hold, and the reference register read before the routed wires
  (lane-29 and table-26, commit c191d85; both whole runs on commit b768c03).
* ci-12 is the CI run of commit a81e086 on a clean clone (about 21
  minutes, exit 0); its top equals top-62 figure for figure.
* ``top_signoff.rst``, section "The third whole run": top-51's whole run
  (commit ffa5a56) and the rtl check's arrays (top-54 and top-55, commits
  4c78d70 and the next; top-55 is the first build with both).
* ``top_clock_corners.rst``: the delay chains trimmed on routed wires and
  the west column's trunk spacing (top-52 kept, top-53 not kept).
* ``top_input_hold.rst``: trials on the inputs' hold padding (top-70 to
  top-78 in a build of their own, none kept).
* ``top_pin_registers.rst``: the counters' pin registers (top-80, commit
  212a0dd), the barred cells in every repair step and in the routed repair
  (top-81 and top-83, not kept), and the sign-off extraction of the wide
  trunk wires (top-82 at the minimum width, top-85 stopped in the tree step).
* ci-13 is the CI run of commit d4abd96 on a clean clone (1,169 s, exit
  0); ci-14 that of commit 914d11a, the table bench's new tests after the
  tag v1.0 (987 s, exit 0).
* ``make_signoff.rst``: signoff-1, ``make signoff`` from a clean checkout
  of commit 26ed355 (lane-30, table-27 and top-84, equal to lane-29,
  table-26 and top-80), the first such run, and the release bars of the
  partitions. Release 1.0 is taken from it.
* ``top_trunk_corners.rst``: the trunk's stages across corners in
  sign-off's extraction, trials top-90 and top-91 (not kept).
* ``top_clock_units.rst``: the inputs' window, the top's clock gates beside
  their roots, the routed trim at both corners and the hold cells on setup
  misses (top-92 to top-98, commit afe2adc), and the partitions' clock pins
  on their branch ends (top-100 and top-101, commit 18059a3); sign-off rows
  are ``--only slack``.
* ci-15 is the CI dry run of commit 720e612 (top-97's scripts) on a clean
  clone: exit 0 in 1,052 s.
* ``make_signoff.rst`` also holds signoff-2, ``make signoff`` on a fresh
  clone of commit afe2adc (lane-31, table-28 and top-99, equal to lane-30,
  table-27 and top-98), and ci-16 is the CI dry run of commit e93da40
  (top-101) on a clean clone: exit 0 in 1,217 s. ci-17, that of commit
  6cba794, exited 0 in 923 s, and its top equals top-101 figure for figure.
* ``make_signoff.rst`` holds signoff-3, ``make signoff`` on a fresh clone
  of commit f4ce0d9 (lane-32, table-29 and top-104, equal to lane-30,
  table-27 and top-101); top-104's gate-level check failed from one random
  start, on an assertion armed before the first reset (commit 219bdb0).
* ci-18 is the CI dry run of commit 4306ceb on a clean clone: exit 0 in
  1,135 s; its clock report meets every limit.
* ``top_trunk_extraction.rst``, section "Trunk on M8 and M9": trials
  top-105 to top-112, a trunk of least-width wire on M8 and M9 (top-111
  taken into commit 6ae2845 and taken back in 3a77cea for the top's layer
  limit; sign-off rows there are ``--only slack``).
* ci-19 is the CI dry run of commit eba9289 on a clean clone: exit 0 in
  1,057 s; its routed levels equal lane-33, table-31 and top-116.
* ``lane_rate_ports.rst``: the lane's body credit, lane 0's hold between
  packets and the readies closed in reset in one layout run (lane-33 and
  table-31, commit 1b83cbc), the trunk on M8 and M9 on that RTL (top-113,
  and top-116, whose whole run failed the top's layer limit and was
  stopped), trials top-114 and top-115, top-117 (commit 3a77cea, the
  trunk of top-101 again, the layout of top-114) and ci-20, the CI dry run
  of its scripts, whose top differed from top-117 and failed the gate;
  commit ea93338 takes the trunk on M8 and M9 back.
* ci-22 is the CI dry run of commit c5f5252 on a clean clone: exit 0 in
  about 1,080 s; its routed top equals top-136 (the same final DEF) and its
  partitions lane-33 and table-31, and the gate and every own check pass or
  hold only listed items.
* ``top_trunk_m7.rst``: the trunk back on M6 and M7 at least width, the
  table's branch along the south strip, the registers that take the top's
  inputs ahead of the partitions' mean, and the cause of the difference
  between top-117 and ci-20 (top-118 to top-137; top-136 is the layout of
  commit 931cf73). Top-118's row is its routed repair's report, as that run
  was stopped before its final stage; sign-off rows are ``--only slack``.
  The same record, section "Input roots on early stages", holds top-138
  (commit 465ec43, whose whole run was stopped once its clocks check had
  passed) and top-139 to top-149: the input roots fed from early stages of
  the tree, chains chosen by their ratio of SS to FF delay, no RVT hold
  cells at the top and 10 ps of routed hold margin (top-150 is the layout
  of commit 742dde3).
* ``top_signoff_repair.rst``: the top's hold cells by where they stand,
  chains by clock gate, hold cells taken out where their paths can spare
  them, and a last repair stage on the parasitics that OpenROAD extracts as
  sign-off does (top-151 to top-168; top-152 and top-156 stopped at global
  routing, and rows are given where a figure was read). Top-168 is the
  build of main at commit b326083, equal to top-167 (the same final DEF).
* ``top_trunk_extraction.rst``: the top's clock arrivals in sign-off's
  extraction against the flow's on one database, trial top-102 (a trunk of
  0.032 um wire), a flat-timing choice of LVT twins (no run row: flat
  sessions only) and trial top-103 (the egress control RTL on main, commit
  ab4aa97; not kept). Neither trial was kept.
* handoff-3 is ``make handoff`` on top-98: every view builds and passes its
  checks (ports, LEF, GDS, and the model within 5 ps of flat timing at SS,
  TT and FF); the model's minimum period is 745.1 ps at SS. handoff-4 is
  the same on top-101, all checks passing, 740.5 ps at SS.
* ci-23 is the CI dry run of commit 7be8248 on a clean clone: exit 0 in
  1,151 s; its routed top equals top-150 (the same final DEF), and the gate
  and every own check pass or hold only listed items.
* handoff-5 is ``make handoff`` on top-150 (commit 742dde3): every view
  builds and passes its checks; the model's minimum period is 766.4 ps at
  SS, as the top misses setup.
* ci-24 is the CI dry run of commit 080c4d4 on a clean clone: exit 0 in
  1,471 s; its routed top equals top-168 (the same final DEF) and its
  partitions lane-33 and table-31, and the gate and every own check pass or
  hold only listed items.
* handoff-6 is ``make handoff`` on top-168 (commit b326083): every view
  builds and passes its checks; the model's minimum period is 757.3 ps at
  SS, as it is written from the router's own extraction.
* ``top_port_references.rst``: the last repair stage reads the ports
  against registers that bound flat timing's and sign-off's references
  (top-169 to top-181, from top-168's routing; top-174 was stopped in its
  final stage and top-175 to top-177 and top-180 during their repair, where
  the record gives their last reading). Top-179 is the build of main at
  commit d497306, equal to the worktree build of the same scripts (the same
  final DEF).
* handoff-7 is ``make handoff`` on top-179, in a worktree holding the files
  of commit d497306 and the same final DEF: every view builds and passes its
  checks; the model's minimum period is 758.2 ps at SS.
* ci-25 is the CI dry run of commit 356af39 on a clean clone with an empty
  home: exit 0 in 1,772 s; its routed top equals top-179 (the same final
  DEF), and the gate and every own check pass or hold only listed items.
* ``make_signoff.rst`` holds signoff-5, ``make signoff`` on a fresh clone
  of commit 99dea9c (lane-35, table-33 and top-189, equal to lane-34,
  table-32 and top-188): exit 0 in 9,206 s, SIGNOFF PASS at every level, and
  every own check passes but targets-top, which fails on its listed item.
* ``make_signoff.rst`` holds signoff-4, ``make signoff`` on a fresh clone
  of commit 002a88e (lane-34, table-32 and top-182, equal to lane-33,
  table-31 and top-179): exit 0 in 6,903 s, SIGNOFF PASS at every level,
  and every own check passes but flat-timing and targets-top, which fail on
  their listed items.
* ci-26 is the CI dry run of commit 147e78f on a clean clone with an empty
  home: exit 0 in 1,481 s; its routed top has the same final DEF as
  top-182, and the gate and every own check pass or hold only listed items.
* ci-27 is the CI dry run of commit 7b544dd (the last repair stage's stamp
  on the partitions' layouts) on a clean clone with an empty home: exit 0
  in 1,602 s, the same final DEF as ci-26.
* ``top_register_round.rst``: the paths between the egress units'
  registers and the tree, which the router's extraction reads up to 21 ps
  worse than sign-off's, and a last round of threshold voltages in the last
  repair stage (top-183 to top-188, from top-182's routed repair; top-183
  has no final row, as its final report was not kept, and top-187 ran that
  round alone on top-182's database). Top-188 is the worktree build of
  commit 9a4f36a.
* ci-28 is the CI dry run of commit 99dea9c on a clean clone with an empty
  home, beside signoff-5 on the same machine: exit 0 in 2,209 s; its routed
  top has the same final DEF as top-188 and top-189, and the gate and every
  own check pass or hold only listed items.
* ``top_ir.rst``: the top's drop with the partitions' currents, the M9
  straps split at the keep-out and halved in pitch (top-60 and top-61 in a
  build of their own).
* ``clock_insertion.rst``, section "Reply stage region": top-45 to top-50
  are trials of regions for the decoder and the reply stage (top-47 at the
  tree, top-48 to top-50 at global route, overflow in edges), top-51 is
  commit 1675776 on the partitions of lane-29 and table-26.
* ``partition_signoff.rst``: the partitions' whole sign-off runs lane-11
  and table-11 on commit ae57218 (the layouts of ci-4), and the whole runs
  of lane-13 and table-14 (rows "whole run").
* ``clock_insertion.rst``: the partitions' trees of LVT buffers and their
  common insertion (lane-12 and table-12 in a build of their own, lane-13,
  table-13 and table-14 on main), and trials of the top's tree with risers
  to the strips (top-23 to top-26); top-27 and top-28 are main's top on the
  new partitions, at commits 0726ab1 and 14f2450, and top-29 and top-30 the
  top's tree with risers and roots of their own for the clock gates (top-30
  is commit 2d2cf88); top-31 bars BUFx2 and BUFx3 from the top's repair
  (commit 728e653), top-32 and top-33 are trials on it.
* ``lane_closure.rst``: the lane's scan chains stitched by clock gate and
  its tree's slew aim at 40 ps (close-0 is main at commit ae57218 in the
  same session, close-1 to close-3 the changes; sign-off rows are
  ``--only slack,electrical``).
* ``top_drc.rst``: the top's supply stacks within the deck's pad widths and
  V6 spacing (top-pdn1, the top of commit 669c61d rebuilt from its floorplan
  with the new grid), and the scan inputs' crossings.
* ``targets.rst``: the target checks and flat timing (run targets-1, ``make
  targets`` and ``make flat-timing`` at commit c24505c, on the routed lane-9
  and table-9 and on the top placed as in ci-2).
* ``partition_routing.rst``: scan stitching, clock tree, routing, routed
  repair, views and sign-off of both partitions (lane-6 to lane-8, table-6 to
  table-8).
* ``synthesis_trial.rst``: first synthesis of the table and the lane (table-1,
  lane-1), cell and flop counts, scan chain counts, worst paths.
* ``tunnel_table_placement.rst``: the table's size, pins, SRAM columns and
  placement (table-2 with SLVT allowed in the flow, table-3 with SLVT barred,
  table-4 with the M5 straps centred, table-5 on the committed RTL with six
  scan chains), with ``tunnel_table_place.png`` of table-5.
* ``encap_lane_placement.rst``: the lane's size, pins, SRAM columns and
  placement (lane-2, lane-3 with the M5 straps centred, lane-4 on the lane
  RTL with its new head FIFO, lane-5 on the committed RTL with 93 scan
  chains), with ``encap_lane_place.png`` of lane-5.
* ``capstan_encap_floorplan.rst`` and ``capstan_encap_placement.rst``: the
  top (``make top``, rows top-1 to top-11), its die, strips, channels, pins and
  grid, the floorplan check, and the placements with the paths that need
  registers in the top's RTL. Its overflow is from a trial global route of
  the placed top, and top-6 and top-7 were stopped in global placement.
  ``doc/capstan_encap_place.png`` shows top-11.
