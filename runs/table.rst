.. ---------------------------------------------------------------------------
.. table.rst              Layout runs of the TSU at a glance
.. ---------------------------------------------------------------------------

===========
Layout runs
===========

1 Runs
======

Every layout run that decided something is listed in the following table,
with its record in this folder. Timing is at ss_100C_1v60 with 5% derate
on placement parasitics. WNS is given after placement repair and after the
clock tree with its repair, and hold is the worst after the tree. Overflow
is the global router's demand over capacity and its total of overflowing
tracks. Area is that of the outline.

======================= ============= ============= ======= ======== ================ ========= =========
Run                     Stage reached WNS placed /  TNS     Hold     Overflow         DRC       Area
                                      after tree    (ns)    (ns)                                (mm2)
                                      (ns)
======================= ============= ============= ======= ======== ================ ========= =========
001 outline first cut   floorplan     not timed     --      --       --               --        5.79
002 clock tree trial    clock tree    -- / +0.32    0       +0.060   not routed       --        6.08
003 global routes, 1.00 global route  not read      --      --       127.2%           --        5.79
003 global routes, 1.05 global route  -2.26 / +0.32 -581 /  +0.060   108.3%           --        6.08
                                                    0
003 global routes, 1.10 global route  -3.37 / +0.12 -814 /  +0.055   89.5%, 341,157   --        6.37
                                                    0
004 hub region          global route  +0.74 / +0.34 0 / 0   +0.060   92.9%, 472,715   --        6.37
005 hub column          global route  +1.06 / +0.75 0 / 0   +0.052   89.5%, 367,498   --        6.37
005 with route settings global route  +1.06 / +0.75 0 / 0   +0.150   89.6%, 375,997   --        6.37
006 line fences, lane   global route  +0.75 / +0.46 0 / 0   +0.150   104.2%, 611,935  --        6.37
bands
006 lane bands alone    global route  +0.86 / +0.51 0 / 0   +0.150   85.4%, 340,157   --        6.37
007 first route         GDS           +0.58 / +0.50 0 / 0   +0.150   91.2%, 410,146   1,177,310 6.35
008 first sign-off      sign-off      -0.743 routed -26.79  -0.003   91.2%, 410,146   1,177,310 6.35
009 renamed nets,       GDS           +0.56 / --    -2.31   +0.073   --               1,303,601 6.35
paired stages                         (-0.210
                                      routed)
010 placement not       global route  +0.51 / --    --      --       78.14%, 313,272  --        6.35
timing-driven
010 no hub fences,      global route  +0.43 / --    --      --       85.64%, 419,241  --        6.35
density 0.56
011 repair in both      GDS           -- (-1.023    --      -0.249   --               1,224,896 6.35
modes                                 routed)
012 whole sign-off      sign-off      -0.229 routed --      met;     90.93%, 398,036  1,303,601 6.35
from a clean checkout                                       shift
                                                            -1.403
013 hub edge crossings  analysis of   --            --      --       1,742 nets for   --        6.35
                        009                                          1,924 tracks
014 tree after global   global route  -- / --       --      --       --               --        6.35
route                                 (-5.085 with
                                      the tree
                                      locked)
015 no kept placement   global route  +0.50 / --    --      --       78.30%, 303,573  --        6.35
buffers
015 and growth 1.125    global route  +0.85 / --    --      --       69.36%, 249,761  --        6.49
016 hub west,           global route  +0.51 / --    --      --       79.22%, 358,195  --        6.49
assemblies east
016 a region for each   global route  +0.67 / --    --      --       81.96%, 421,885  --        6.49
queue
017 tags in the hub,    sign-off      +0.72 / --    --      -0.221   68.93%, 224,555  805,712   6.48
whole sign-off                        (-0.639               (shift)
                                      routed)
018 shared offer        sign-off      +0.74 / --    --      -0.100   64.17%, 172,592  582,530   6.50
fields, whole sign-off                (-0.347               (shift)
                                      routed)
019 trials at the       global route  in the        --      --       61.21% to        --        6.50
global route                          record                         64.45%
019 X register a line,  sign-off      +0.63 / --    --      -0.129   61.21%, 150,648  526,135   6.50
top-level cells fenced,               (-0.412               (shift)
whole sign-off                        routed)
020 trials at the       global route  in the        --      --       59.17% to        --        6.50
global route                          record                         72.77%
020 met4 at 108.8 um,   sign-off      -- / --       --      -0.042   59.71%, 117,839  454,853   6.50
regions at 0.60,                      (-0.769               (shift)
fenced accumulators,                  routed)
whole sign-off
021 address maps and U  sign-off      +0.71 / --    --      -0.062   58.90%, 108,978  425,612   6.50
registers in the hub,                 (-0.012               (both
whole sign-off                        routed)               modes)
022 trials at the       global route  in the        --      --       57.28% to        --        6.47
global route                          record                         59.08%                     to 6.50
022 queued block only,  sign-off      +0.66 / --    --      -0.148   57.85%, 106,286  385,058   6.47
whole sign-off                        (-0.277               (both
                                      routed)               modes)
023 trials at the       global route  in the        --      --       57.76% to        --        6.47
global route                          record                         67.47%
023 bank ports to A     sign-off      +0.53 / --    --      -0.203   62.72%, 94,796   293,170   6.47
and C, fenced, whole                  (-0.893               (shift)
sign-off                              routed)
024 trials at the       global route  in the        --      --       55.80% to        --        6.36
global route                          record                         72.94%                     to 6.50
024 queues at the       sign-off      +0.92 / --    --      +0.082   55.80%, 51,428   154,548   6.50
banks, whole sign-off                 (-0.571               (met)
                                      routed)
025 trials at the       global route  in the        --      --       55.30% to        --        6.50
global route                          record                         60.00%
025 hub column room,    sign-off      +0.62 / --    --      -0.952   58.70%, 27,200   0         6.50
whole sign-off                        (-1.796               (shift)
                                      routed)
026 trials              detailed      in the        --      --       in the           in the    6.50
                        route         record                         record           record
026 clock net lengths,  sign-off      +0.62 / --    --      +0.031   58.62%, 15,826   0         6.50
route end, ECO stage,                 (-0.299               (met)
whole sign-off                        routed)
028 ECO extraction,     sign-off      +0.62 / --    --      +0.052   58.62%, 15,826   0         6.50
hole rules, edit                      (-0.019               (met)
stage, whole sign-off                 routed)
029 revision 2, tag     sign-off      +0.68 / +0.32 --      +0.000   60.63%, 32,616   0         6.50
in port-0 strips,                     (-0.760               (met)
whole sign-off                        routed)
030 revision 3, word    detailed      not read      --      --       55,930           route did 6.50
share                   route                                                         not close
030 revision 3          detailed      not read      --      --       34,983           50,490    6.50
                        route
030 assemblies 0.50,    detailed      not read      --      --       38,751           84,120    6.50
hub 0.60, accum. 0.78   route
030 trial: assemblies   detailed      not read      --      --       43,220           30,069    6.50
0.50, hub 0.62, accum.  route
0.77
030 trial: assemblies   detailed      not read      --      --       28,680           78,842    6.50
0.48, hub 0.62, accum.  route
0.80
030 accumulators' share detailed      not read      --      --       38,064           5,859     6.50
0.3 in channel          route
031 gaps blocked and    detailed      not read      --      --       38,928           1,045     6.50
assemblies padded after route
placement (F)
031 the same, gaps      detailed      not read      --      --       38,084           57,473    6.50
alone (H)               route
031 the same, corner    detailed      not read      --      --       37,441           43,207    6.50
blockages of 40 um (P)  route
032 revision 3,         sign-off      +0.46 / +0.21 --      -0.035   39,124           0         6.50
accumulators padded,                  (-0.100               (shift,
whole sign-off                        routed)               ff)
033 bank table against  sign-off      +0.30 / +0.40 --      +0.125   48,628           0         6.50
two lines, spines in                  (-0.459               (routed)
their bands' channels                 routed)
034 revision 4, lane    sign-off      +0.62 / +0.33 --      +0.114   27,966           0         6.50
heads and release cells               (+0.088               (routed)
in the write fence,                   routed)
scan nets' slew
======================= ============= ============= ======= ======== ================ ========= =========

Runs 001 to 003 had no timing repair on the placement, so their placed WNS
is that before any repair. DRC is the detailed router's count of
violations. The routed timing of run 007 is in its record. Run 008 is the
whole sign-off run on the layout of run 007, whose WNS, TNS and hold are
the sign-off figures at ss and ff. The overflow of runs 010 and 012 is the
global router's first pass before its repair (run 010 measured it on the
layout of run 009, which run 012 signs off). Run 011's figures are
sign-off's slack check on its layout. Run 012 is the whole sign-off run on
the layout of run 009, built again from a clean checkout; its hold figure
is met in mode func and -1.403 ns in mode shift at ss.

Run 013 counts the nets across the channel mouths west of the hub on the
layout of run 009, against the horizontal tracks there. Run 014 finds the
step of the global route that spoils the core_clk tree, and its WNS is
the setup repair's on the global routes in the trial that locked the
tree.

Runs 015 and 016 were judged at the global route, and their placed WNS
is that after the placement repair. The placed WNS of runs 017 and 018 is from
their builds, and their routed setup and hold (in mode shift) are the
sign-off figures. The trials of run 019 were judged at the global route;
their figures are in its record. The routed setup and hold of run 019 are
its sign-off figures (hold -0.073 ns in mode func at ff).

The trials of runs 020 to 024 were judged at the global route, and
their figures are in the records. The routed setup and hold of runs 020
to 024 are their sign-off figures (hold at ff in mode shift for run 020,
at tt for runs 021 and 022, at tt in mode shift for run 023, whose hold
in mode func is met, and the worst met hold for run 024). The routed
setup and hold of run 025 are its sign-off figures (hold at ss in mode
shift), and its DRC column is the router's count. The DRC column of run 026 is the
router's count after the route end and the ECO stage, and that of run 029 after the
ECO stage's second route of the last markers' nets. The DRC columns of runs 030 and 031
are the route stage's count of markers after its last call; none of their
layouts reached the ECO stage, and no sign-off ran on them. The overflow
of runs 030 to 034 is the global router's total after its last pass, and
the routed setup and hold of runs 032 to 034 are their sign-off figures. The other
trials of run 031 are in its record. The placed WNS of run 020 was not kept.

runs/signoff.csv is written by the sign-off command, under ``make signoff
SIGNOFF_FLAGS=--record`` or ``signoff run --only ... --record`` for the
figures of the checks run. It holds the figures of the whole sign-off
run 034 (``make signoff SIGNOFF_FLAGS=--record``).
