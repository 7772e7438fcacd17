Runs
====

One row for each run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold) with 5% OCV and the SDC's uncertainty,
on estimated wires; before the clock tree the clocks are ideal and hold is
not repaired, so the hold column only shows what repair will face. Overflow
is that of global placement until global routing runs, and then the global
router's, in tracks over its reserve. Routed runs are timed on extracted
wires, and a sign-off row gives the sign-off run's slack. DRC counts the
router's violations after detailed routing.

======================  ===============  =========  ========  =========  ========  =====  =============  =====================
Run                     Stage reached    WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Cell area um2  Record
======================  ===============  =========  ========  =========  ========  =====  =============  =====================
engine, RTL f4d5fe9     placement        -0.9       -0.9      not run    0.10      --     3344           engine-place-1.rst
engine, RTL f4d5fe9     placement        -42.9      -1267.5   not run    0.10      --     3325           engine-place-1.rst
engine, RTL 625ea02     placement        +56.3      0.0       -11.8      0.10      --     3380           engine-place-2.rst
cluster, RTL 2576ced    placement        -100.5     -490.2    -36.2      0.10      --     4513           cluster-place-1.rst
cluster, RTL 2576ced    placement        -40.5      -40.5     -36.1      0.10      --     4714           cluster-place-1.rst
cluster, RTL 2576ced    placement        -70.2      -167.8    -36.1      0.10      --     4583           cluster-place-1.rst
cluster, RTL 2576ced    placement        -50.4      -69.1     -36.2      0.10      --     4580           cluster-place-1.rst
engine, macros on leaf  clock tree       +29.9      0.0       -230.4     --        --     3959           engine-route-1.rst
engine, macro buffers   global route     +53.9      0.0       +10.0      49        --     3839           engine-route-1.rst
engine, scratch         detailed route   +64.3      0.0       +9.8       0         0      3693           engine-route-2.rst
engine, window 64       placement        +19.3      0.0       -11.4      0.10      --     3804           engine-window-64.rst
engine, flow 55265bb    sign-off         +74.8      0.0       +8.9       0         0      3639           engine-final-1.rst
cluster, RTL 79d5684    place, GR probe  -13.6      -46.6     -36.4      23516     --     4709           cluster-place-2.rst
cluster, aim, no GPL    place, GR probe  -202.4     -5078.6   -41.1      2338      --     2688           cluster-place-2.rst
cluster, RTL 84d8ebe    place, GR probe  +38.5      0.0       -41.1      751       --     2771           cluster-place-2.rst
cluster, flow repair    global route     -381.8     not kept  not kept   100990    --     not kept       cluster-route-1.rst
cluster, own repair     global route     +16.2      0.0       +9.2       1957      --     not kept       cluster-route-1.rst
cluster, PHV ports      global route     -20.1      not kept  +8.1       859       --     not kept       cluster-route-1.rst
cluster, RTL 420d0fc    routed, GDS      +33.3      0.0       +5.4       16        0      4735           cluster-route-1.rst
cluster, final          routed, GDS      +18.1      0.0       +7.1       16        0      5009           cluster-route-1.rst
cluster, scan 300 ps    routed, GDS      -138.7     -484.3    +7.7       4         0      5053           cluster-route-2.rst
cluster, scan_en free   routed, GDS      -3.3       -3.3      -7.6       4         0      4745           cluster-route-2.rst
cluster, scan_en split  detailed route   not timed  --        --         15        29     not kept       cluster-route-2.rst
cluster, slew probe     global route     +12.0      0.0       +9.0       5         --     4509           cluster-route-2.rst
cluster, route 6        routed, GDS      +3.4       0.0       +10.1      4         0      4622           cluster-route-2.rst
cluster, route 7        routed, GDS      -12.2      -16.2     +8.6       2         0      5030           cluster-route-2.rst
cluster, route 8        routed, GDS      -3.1       -3.1      +9.1       2         0      5032           cluster-route-2.rst
cluster, route 8        sign-off         +9.2       0.0       +9.6       2         0      5032           cluster-signoff-1.rst
engine, kit update ECO  sign-off         +59.3      0.0       +10.3      18        0      4162           engine-eco-1.rst
engine ECO, no repair   routed           +36.5      0.0       +10.7      26        0      4154           engine-eco-1.rst
engine ECO, one round   routed           +15.2      0.0       +10.5      14        0      not kept       engine-eco-1.rst
cluster, ECO            sign-off         -23.4      -47.1     +8.5       --        --     --             cluster-eco-1.rst
cluster ECO, try 4      routed           -88.3      -214.2    +6.6       --        0      --             cluster-eco-1.rst
cluster ECO, try 6      routed           -20.1      -31.5     +9.2       --        0      --             cluster-eco-1.rst
cluster, files early    clock tree       --         --        --         --        --     --             cluster-route-3.rst
cluster, new RTL        routed           -83.9      not kept  +2.6       --        1788   not kept       cluster-route-3.rst
cluster, missed only    global route     -31.0      not kept  +5.8       --        --     4115           cluster-route-3.rst
cluster, route 9        routed, GDS      +51.8      0.0       +6.0       --        0      4796           cluster-route-3.rst
cluster, route 9        sign-off         +59.3      0.0       +4.8       --        0      4796           cluster-route-3.rst
cluster, route 10       detailed route   --         --        --         --        271    not kept       cluster-route-3.rst
cluster ECO 2, try 1    detailed route   -48.0      --        +8.3       30951     23598  --             cluster-eco-2.rst
cluster ECO 2, try 2    detailed route   -48.0      --        +8.3       --        4259   --             cluster-eco-2.rst
cluster ECO 2, try 3    detailed route   -24.3      --        +4.3       --        4173   --             cluster-eco-2.rst
cluster ECO 2, try 4    detailed route   --         --        --         --        1080   --             cluster-eco-2.rst
cluster ECO 2, try 5    detailed route   --         --        --         --        2206   --             cluster-eco-2.rst
engine, re-frozen base  sign-off         +74.8      0.0       +8.9       0         0      3639           base-2.rst
engine ECO, rerun       sign-off         +59.3      0.0       +10.3      --        0      4162           base-2.rst
cluster, padded repair  detailed route   +10.7      0.0       +5.4       --        0      not kept       cluster-route-4.rst
cluster, route 11       routed, GDS      +44.7      0.0       +5.4       --        0      4697           cluster-route-4.rst
cluster, route 11       sign-off         +57.5      0.0       +5.3       --        0      4697           cluster-route-4.rst
cluster ECO 3, try 1    detailed route   +35.8      0.0       +5.2       --        12708  --             cluster-eco-3.rst
cluster ECO 3, try 2    detailed route   --         --        --         --        62     --             cluster-eco-3.rst
cluster ECO 3, try 3    routed           +35.8      0.0       +5.2       --        0      --             cluster-eco-3.rst
cluster ECO 3, try 4    routed           -33.7      -33.7     +4.6       --        0      --             cluster-eco-3.rst
cluster ECO 3, try 5    routed           -33.0      -33.0     +5.5       --        0      --             cluster-eco-3.rst
cluster ECO 3, try 6    routed           +34.9      0.0       +5.4       --        0      --             cluster-eco-3.rst
cluster ECO 3, try 7    routed           +37.5      0.0       +5.3       --        0      --             cluster-eco-3.rst
engine, fixed PHV       clock tree       --         --        --         --        --     --             base-3.rst
engine, fixed PHV       sign-off         +62.6      0.0       +8.7       0         0      3712           base-3.rst
cluster, route 12       detailed route   +40.7      --        +6.2       785       830    not kept       base-3.rst
cluster, route 13       sign-off         +54.2      0.0       +4.7       --        0      not kept       base-3.rst
cluster, route 14       routed, GDS      +34.5      0.0       +6.2       --        0      not kept       base-3.rst
cluster, route 15       sign-off         +54.3      0.0       +4.7       --        0      4889           base-3.rst
engine ECO 4            sign-off         +41.1      0.0       +9.3       --        0      4214           eco-4.rst
cluster ECO 4, try 1    routed           -3.5       -3.5      +5.7       --        0      --             eco-4.rst
cluster ECO 4, try 2    sign-off         +42.4      0.0       +5.3       --        0      5216           eco-4.rst
cluster, trace 1        sign-off         +54.3      0.0       +4.7       --        0      4889           trace-1.rst
engine, trace 1         sign-off         +62.6      0.0       +8.7       0         0      3712           trace-1.rst
engine, scan order      routed           +49.1      0.0       +10.2      --        0      not kept       base-4.rst
cluster, scan order     routed           +60.2      0.0       +2.6       --        0      not kept       base-4.rst
cluster, route 16       detailed route   +26.8      --        -18.6      --        538    not kept       base-4.rst
cluster, route 17       routed           +35.3      0.0       +5.2       --        0      not kept       base-4.rst
cluster, route 18       detailed route   +40.8      --        -2.9       --        393    not kept       base-4.rst
cluster, route 19       routed           +67.1      0.0       +5.8       --        0      4347           base-4.rst
cluster, route 20       routed           +68.9      0.0       +6.1       --        0      4302           base-4.rst
cluster, route 21       routed           +53.0      0.0       +5.4       --        0      4155           base-4.rst
engine, cut padding     sign-off         not kept   --        not kept   0         3      3583           base-4.rst
engine, route mended    sign-off         +79.0      0.0       +4.1       0         0      3583           base-4.rst
cluster, route 22       routed           +36.8      0.0       +5.1       --        0      4549           base-4.rst
cluster ECO 5, try 1    routed           -1.1       -1.8      +8.3       --        0      --             base-4.rst
cluster, route 23       sign-off         not kept   --        -4.6       --        0      4411           base-4.rst
cluster, route 24       sign-off         +89.9      0.0       +1.7       --        0      4272           base-4.rst
engine ECO 5            sign-off         +45.4      0.0       +5.6       --        0      4071           eco-5.rst
cluster ECO 5, try 2    sign-off         +61.3      0.0       +3.1       --        0      4504           eco-5.rst
release 1.1, clean run  sign-off         as above   --        as above   --        0      --             release-4.rst
engine, spares 45 um    sign-off         +68.1      0.0       -4.1       0         0      --             base-5.rst
engine, macro hold      sign-off         +67.9      0.0       +4.3       0         0      --             base-5.rst
engine, Base 5          sign-off         +70.9      0.0       +2.7       0         0      3611           base-5.rst
cluster, spares         routed           +88.3      0.0       +4.5       --        0      --             base-5.rst
cluster, Base 5         sign-off         +89.6      0.0       +0.7       --        0      4661           base-5.rst
engine ECO 6            sign-off         +45.3      0.0       +5.2       --        0      4114           eco-6.rst
cluster ECO 6           sign-off         +50.2      0.0       +5.5       --        0      4907           eco-6.rst
engine metal ECO, 1     part sign-off    -836.5     --        --         --        --     --             metal-eco-1.rst
engine metal ECO, 6     part sign-off    -123.1     --        --         --        --     --             metal-eco-1.rst
engine metal ECO, 7     sign-off         -143.2     -772.0    +5.2       --        1      4114           metal-eco-1.rst
cluster metal ECO, 1    sign-off         +50.2      0.0       +5.5       --        0      4907           metal-eco-1.rst
engine, anchored trial  part sign-off    +4.4       --        +3.4       --        --     --             base-6.rst
engine, Base 6          sign-off         +79.8      0.0       +3.6       --        0      3641           base-6.rst
cluster, Base 6         sign-off         +75.2      0.0       +6.1       --        0      4447           base-6.rst
engine ECO 7            sign-off         +55.4      0.0       +3.4       --        0      4127           eco-7.rst
cluster ECO 7           sign-off         +33.1      0.0       +6.1       --        0      4669           eco-7.rst
engine metal ECO 2, 1   sign-off         +4.4       0.0       +3.4       --        0      4127           metal-eco-2.rst
cluster metal ECO 2, 1  sign-off         +33.1      0.0       +7.9       --        --     4669           metal-eco-2.rst
engine metal ECO 2, 2   sign-off         +6.6       0.0       +3.4       --        0      4127           metal-eco-2.rst
cluster metal ECO 2, 2  part sign-off    +33.1      0.0       +7.9       --        --     4669           metal-eco-2.rst
engine, Base 7 run 1    sign-off         +69.1      0.0       +3.0       --        0      3708           base-7.rst
cluster, Base 7 run 1   sign-off         +61.6      0.0       +5.8       --        0      4490           base-7.rst
engine ECO 8, run 1     sign-off         +45.8      0.0       +3.7       --        0      4205           base-7.rst
engine, gates on root   routed           not kept   --        not kept   --        0      --             base-7.rst
engine, gates on leaf   routed           not kept   --        not kept   --        0      --             base-7.rst
engine, clean run 1     sign-off         +65.3      0.0       +3.0       --        0      3652           base-7.rst
cluster, clean run 1    sign-off         +29.0      0.0       -0.2       --        0      4501           base-7.rst
engine ECO 8, clean 1   sign-off         +46.1      0.0       +8.7       --        0      4143           base-7.rst
cluster ECO 8, clean 1  sign-off         -7.0       -7.0      +6.8       --        0      4755           base-7.rst
cluster, FIFO aim 45    part sign-off    +34.6      --        +5.8       --        --     --             base-7.rst
cluster ECO 8, aim 45   part sign-off    -6.0       -6.0      --         --        --     --             base-7.rst
cluster, Base 7         sign-off         +31.2      0.0       +1.6       --        0      4506           base-7.rst
engine, Base 7          sign-off         +65.3      0.0       +3.0       --        0      3652           base-7.rst
engine ECO 8            sign-off         +46.1      0.0       +8.7       --        0      4143           eco-8.rst
cluster ECO 8           sign-off         +5.3       0.0       +7.9       --        0      4767           eco-8.rst
engine, Base 7, rerun   sign-off         +65.3      0.0       +3.0       --        0      3652           excerpts/signoff-eec7d3d.txt
cluster, Base 7, rerun  sign-off         +31.2      0.0       +1.6       --        0      4506           excerpts/signoff-eec7d3d.txt
engine ECO 8, rerun     sign-off         +46.1      0.0       +8.7       --        0      4143           excerpts/signoff-eec7d3d.txt
cluster ECO 8, rerun    sign-off         +5.3       0.0       +7.9       --        0      4767           excerpts/signoff-eec7d3d.txt
======================  ===============  =========  ========  =========  ========  =====  =============  =====================
