..
   ===========================================================================
   runs.rst  --  table of the flow runs
   ===========================================================================

Flow runs
=========

1. Runs
-------

Each run that decided something has a record of its own beside this file.
Figures are at the slow corner. Placement figures use ideal clocks and
estimated wires; those after the clock tree use the built tree and
estimated wires. Utilization is standard-cell area over the core less the
macros. Overflow and DRC count stay empty until a run reaches global and
detailed routing.

=========  ======  ===============  ========  ==========  =========  ========  =====  ==================  ==============
Run        Level   Stage reached    WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)          Record
=========  ======  ===============  ========  ==========  =========  ========  =====  ==================  ==============
r01        bank    clock tree       +0.02     0.00        +0.05      --        --     354,296 (54.8%)     bank_r01.rst
r02        bank    clock tree       +0.15     0.00        +0.05      --        --     358,602 (55.5%)     bank_r03.rst
r03        bank    clock tree       +0.08     0.00        +0.05      --        --     358,502 (51.8%)     bank_r03.rst
route1     bank    global route     +0.07     0.00        +0.05      6,342     --     424,345 (61.4%)     bank_route.rst
route8     bank    global route     +0.03     0.00        +0.05      0         --     422,392 (61.0%)     bank_route.rst
route9     bank    detailed route   -0.55     -8.61       -0.34      0         --     441,600 (63.8%)     bank_route.rst
r10        bank    global route     -0.38     -0.70       --         0         --     --                  bank_r11.rst
r11        bank    final            -0.77     -17.53      +0.01      0         0      --                  bank_r11.rst
r11e       bank    ECO, sign-off    -0.64     -3.38       +0.01      0         260    459,016 (66.3%)     bank_r11.rst
r12        bank    final            -0.30     -0.30       +0.01      0         0      --                  bank_r11.rst
r12e       bank    ECO, sign-off    -0.35     -0.72       -0.04      0         0      440,259 (63.6%)     bank_r11.rst
r13f       bank    ECO, sign-off    +0.002    0.00        +0.03      0         0      440,567 (63.6%)     bank_r13.rst
r14e       bank    ECO, sign-off    +0.002    0.00        +0.03      0         0      440,567 (63.6%)     bank_r14.rst
r14f       bank    ECO, sign-off    +0.002    0.00        +0.03      0         0      440,616 (63.6%)     bank_r14.rst
r01        top     placement        -2.74     -4,751.23   --         --        --     1,050,680 (54.5%)   top_r01.rst
r02        top     placement        -1.02     -40.54      --         --        --     812,603 (42.2%)     top_r02.rst
r03        top     placement        -0.99     -5.44       --         --        --     804,646 (51.3%)     top_r03.rst
r04        top     placement        -1.82     -395.39     --         --        --     803,424 (51.3%)     top_r04.rst
r05        top     placement        -1.14     -36.02      --         --        --     830,055 (53.0%)     top_r05.rst
r06        top     placement        -1.21     -4.85       --         --        --     837,105 (53.4%)     top_r06.rst
r07        top     placement        -0.11     -0.11       --         --        --     846,511 (54.0%)     top_r07.rst
r08        top     global route     -3.19     -112.47     +0.05      15,542    --     1,147,076 (70.0%)   top_r08.rst
r09        top     global route     -0.88     -62.48      --         0         --     836,785 (31.9%)     top_r09.rst
r09        top     sign-off         -2.09     -42.33      -0.25      0         --     1,086,831 (41.4%)   top_r09.rst
r10        top     final            -0.36     --          -0.60      0         0      --                  top_r10.rst
r10f       top     ECO, sign-off    -0.13     -0.13       -0.03      0         0      1,062,378 (40.5%)   top_r10.rst
r11        top     routed           -1.01     -18.84      -0.78      0         0      --                  top_r11.rst
r11e       top     ECO              -0.08     -0.08       -0.26      --        0      --                  top_r11.rst
r11f       top     ECO, sign-off    -0.36     -0.54       -0.17      0         0      1,073,970 (40.9%)   top_r12.rst
r12        top     routed           -1.00     -18.10      -0.67      0         0      --                  top_r12.rst
r12e       top     ECO, sign-off    -0.52     -0.69       -0.19      0         0      1,068,900 (40.7%)   top_r12.rst
r12f       top     ECO, repair      -0.02     --          +0.08      --        --     --                  top_r12.rst
r12g       top     ECO, trial       -0.02     --          +0.08      --        0      --                  top_r12.rst
r12h       top     ECO, stopped     -0.02     --          +0.08      --        --     --                  top_r12.rst
r12i       top     ECO, sign-off    -0.02     -0.02       -0.11      0         0      1,070,933 (40.8%)   top_r12.rst
r12j       top     make signoff     -0.02     -0.16       -0.11      0         0      1,070,950 (40.8%)   top_r12.rst
r12k       top     last ECO, cut    --        --          --         --        --     --                  top_r12.rst
r12l       top     make signoff     +0.045    0.00        -0.18      0         0      1,071,782 (40.9%)   top_r12.rst
r12m       top     mending round    +0.043    0.00        +0.03      0         0      1,071,969 (40.9%)   top_r12.rst
r12n       top     mending round    +0.046    0.00        +0.03      0         0      1,072,457 (40.9%)   top_r12.rst
r13e       top     ECO, sign-off    +0.065    0.00        -0.12      0         0      --                  top_r13.rst
r13g       top     make signoff     -0.036    -0.13       +0.04      0         0      1,037,541 (39.6%)   top_r13.rst
r13h       top     closing, cut     --        --          --         0         0      --                  top_r13.rst
r13i       top     closing round    +0.057    0.00        +0.04      0         0      1,038,035 (39.6%)   top_r13.rst
r13j       top     make signoff     +0.057    0.00        +0.04      0         0      1,038,035 (39.6%)   top_r13.rst
r15        bank    make signoff     +0.002    0.00        +0.05      0         0      442,128 (63.8%)     closure_r15.rst
r15        top     make signoff     +0.042    0.00        -0.03      0         0      1,039,795 (39.6%)   closure_r15.rst
r15p       top     port round       +0.043    0.00        +0.06      0         0      1,040,003 (39.6%)   closure_r15.rst
r17        bank    make signoff     +0.002    0.00        +0.05      0         0      442,128 (63.8%)     rebuild_r17.rst
r17        bank    release run      +0.002    0.00        +0.05      0         0      442,128 (63.8%)     rebuild_r17.rst
r17        top     ECO, running     --        --          --         0         0      --                  rebuild_r17.rst
r18        bank    make signoff     +0.002    0.00        +0.05      0         0      442,128 (63.8%)     rebuild_r18.rst
r18a       bank    ECO, sign-off    +0.002    0.00        +0.05      0         0      442,128 (63.8%)     rebuild_r18.rst
r18        top     ECO, stopped     --        --          --         0         0      --                  rebuild_r18.rst
r18b       top     ECO, 2 rounds    --        --          --         0         0      --                  rebuild_r18.rst
r19        bank    make signoff     +0.002    0.00        +0.05      0         0      442,128 (63.8%)     rebuild_r19.rst
r19        top     ECO, stopped     --        --          --         0         0      --                  rebuild_r19.rst
r18b2      top     ECO, sign-off    --        --          --         0         0      --                  rebuild_r19.rst
r20        bank    make signoff     -0.081    -0.08       +0.06      0         0      451,435 (65.2%)     rebuild_r20.rst
r20        top     ECO, stopped     --        --          --         0         0      --                  rebuild_r20.rst
r21a       bank    make signoff     +0.081    0.00        +0.056     0         0      440,892 (63.7%)     rebuild_r21.rst
r21b       bank    ECO, sign-off    -0.002    -0.00       +0.058     0         0      440,692 (63.6%)     rebuild_r21.rst
r21        bank    ECO, sign-off    +0.091    0.00        +0.058     0         0      440,705 (63.6%)     rebuild_r21.rst
r21        top     1st sign-off     --        --          --         0         0      --                  rebuild_r21.rst
r21        top     2nd sign-off     +0.058    0.00        +0.040     0         0      --                  rebuild_r21.rst
r22        top     ECO, stopped     -0.32     --          -0.33      0         0      --                  rebuild_r22.rst
r23        top     global place     --        --          --         --        --     --                  rebuild_r22.rst
r24        top     global route     -1.77     -206.92     --         0         --     --                  rebuild_r22.rst
r25        bank    sign-off         +0.091    0.00        +0.058     0         0      440,705 (63.6%)     rebuild_r25.rst
r25        top     ECO, stopped     -0.22     --          +0.06      0         0      --                  rebuild_r25.rst
r26        bank    ECO, sign-off    +0.150    0.00        +0.059     0         0      442,891 (64.0%)     rebuild_r26.rst
r26        top     sign-off         -0.216    -1.73       --         0         0      --                  rebuild_r26.rst
r27        top     detailed route   -0.76     -35.31      --         0         0      --                  rebuild_r27.rst
=========  ======  ===============  ========  ==========  =========  ========  =====  ==================  ==============

Run r27 is timed at its global routing, the last stage that ORFS timed
before its ECO, and its DRC count is that of detailed routing.

2. Notes
--------

Bank runs r02 and r03 were built in ``build/flow/bank/base``, the run that
the sign-off configuration and the top read. Top runs read the views of the
bank after its clock tree, so their figures at the bank pins are estimates.
Hold is repaired after the clock tree and is not given for placed runs.
Once the bank's budgets followed the specification (decoder port 3.4 ns
in and 3.8 ns out) and left 70% of the scan data paths to the top, the bank
in ``base`` placed at +0.74 ns and 51.9%, and closed at +0.07 ns setup and
+0.05 ns hold after its clock tree, with 421 hold buffers.

The floorplan rule script was seen to fail three times: on top r01, whose
two chains ended on a synchronizer's first stage, on top r02, whose
utilization was 42.2%, and on a copy of bank r03 with ``u_sram_even`` turned
to R0, where it failed the orientation, back-to-back and keep-out rules.
