Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner (SS) for setup and the same session's estimate for hold, with the
committed constraints (5% OCV, 30 ps setup and 8 ps hold uncertainty). At
placement the clocks are ideal and the parasitics estimated. Area is the
placed standard-cell and macro area at placement and the die area at
sign-off. Sign-off rows give the whole run's setup at SS and hold at FF on
extracted parasitics, and the global route's overflow before the detailed
router cleared it.

======================== ========= ============= ============ ========= ========= ========= ======== ===== ========== ===============================
Run                      Commit    Level         Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC   Area (um2) Record
======================== ========= ============= ============ ========= ========= ========= ======== ===== ========== ===============================
place-top-1              77207d0   sabzevar_lpm  placement    -154.0    -415.3    n/r       n/r      n/r   n/r        placement-1.rst
place-top-2              702bf59   sabzevar_lpm  placement    -24.7     -24.7     29.5      n/r      n/r   n/r        placement-1.rst
place-top-3              9ff452f~  sabzevar_lpm  placement    -19.2     -32.9     25.8      n/r      n/r   n/r        placement-1.rst
place-lane-4             e0825c1   lpm_lane      placement    +41.6     0.0       20.1      n/r      n/r   11,005     placement-1.rst
place-leaf-4             e0825c1   lpm_leaf      placement    +33.6     0.0       25.5      n/r      n/r   14,048     placement-1.rst
place-top-4              e0825c1   sabzevar_lpm  placement    +81.0     0.0       28.7      n/r      n/r   119,234    placement-1.rst
signoff-lane-5           e846512   lpm_lane      sign-off     +62.8     0.0       +8.2      0        0     22,129     lpm_lane-signoff.rst
signoff-leaf-4           e846512   lpm_leaf      sign-off     +35.7     0.0       +3.9      0        0     28,846     lpm_leaf-signoff.rst
signoff-top-4            e846512   sabzevar_lpm  sign-off     +25.1     0.0       +1.2      2        0     150,625    sabzevar_lpm-signoff.rst
signoff-top-5            9b27182   sabzevar_lpm  sign-off     +25.1     0.0       +1.2      2        0     150,625    sabzevar_lpm-signoff.rst
gr-lane-north-1          be630ab~  lpm_lane      global route +41.1     0.0       +8.3      2        n/r   20,736     north-revision.rst
gr-leaf-north-1          be630ab~  lpm_leaf      global route +9.6      0.0       +8.5      13       n/r   26,838     north-revision.rst
gr-top-north-1           be630ab~  sabzevar_lpm  global route +31.3     0.0       +5.3      1        n/r   137,297    north-revision.rst
signoff-top-base-6       5d30bfa~  sabzevar_lpm  sign-off     +16.1     0.0       -5.3      n/r      0     150,625    north-revision.rst
signoff-lane-north-1     5d30bfa~  lpm_lane      sign-off     +54.1     0.0       +7.7      n/r      0     20,736     north-revision.rst
signoff-leaf-north-1     5d30bfa~  lpm_leaf      sign-off     +36.2     0.0       +7.6      n/r      0     26,838     north-revision.rst
ir-top-base-1            0ee0fb6~  sabzevar_lpm  power, ir    n/r       n/r       n/r       n/r      n/r   150,625    north-revision.rst
ir-top-base-2            0ee0fb6   sabzevar_lpm  power, ir    n/r       n/r       n/r       n/r      n/r   150,625    north-revision.rst
clean-1 lane base        7aee1e7   lpm_lane      sign-off     +62.8     0.0       +8.2      n/r      0     22,129     signoff-clean.rst
clean-1 leaf base        7aee1e7   lpm_leaf      sign-off     +35.7     0.0       +3.9      n/r      0     28,846     signoff-clean.rst
clean-1 top base         7aee1e7   sabzevar_lpm  sign-off     +16.0     0.0       +3.6      n/r      0     150,625    signoff-clean.rst
clean-1 lane north       7aee1e7   lpm_lane      sign-off     +57.1     0.0       +6.2      n/r      0     20,736     signoff-clean.rst
clean-1 leaf north       7aee1e7   lpm_leaf      sign-off     +36.2     0.0       +7.6      n/r      0     26,838     signoff-clean.rst
clean-1 top north        7aee1e7   sabzevar_lpm  sign-off     +37.7     0.0       +10.0     n/r      0     137,297    signoff-clean.rst
flat-1 base              2141f27   all levels    flat timing  +15.8     0.0       +3.5      n/r      n/r   n/r        own-checks.rst
flat-1 north             2141f27   all levels    flat timing  +37.6     0.0       +7.6      n/r      n/r   n/r        own-checks.rst
release-1 lane base      53c7abd   lpm_lane      sign-off     +62.8     0.0       +8.2      n/r      0     22,129     release-1.0.rst
release-1 leaf base      53c7abd   lpm_leaf      sign-off     +35.7     0.0       +3.9      n/r      0     28,846     release-1.0.rst
release-1 top base       53c7abd   sabzevar_lpm  sign-off     +16.0     0.0       +3.6      n/r      0     150,625    release-1.0.rst
release-1 lane north     53c7abd   lpm_lane      sign-off     +57.1     0.0       +6.2      n/r      0     20,736     release-1.0.rst
release-1 leaf north     53c7abd   lpm_leaf      sign-off     +36.2     0.0       +7.6      n/r      0     26,838     release-1.0.rst
release-1 top north      53c7abd   sabzevar_lpm  sign-off     +37.7     0.0       +10.0     n/r      0     137,297    release-1.0.rst
eco1-1 base              ef3290b~  sabzevar_lpm  sign-off     +16.0     0.0       +3.5      n/r      0     150,625    eco1.rst
eco1-1 north             c827408~  sabzevar_lpm  sign-off     n/r       n/r       n/r       n/r      0     137,297    eco1.rst
eco1-2 base              7be55a2   sabzevar_lpm  sign-off     +16.0     0.0       +5.3      n/r      0     150,625    eco1.rst
eco1-2 north             7be55a2   sabzevar_lpm  sign-off     +37.3     0.0       +8.9      n/r      0     137,297    eco1.rst
release-1.1 lane base    46af3c8   lpm_lane      sign-off     +62.8     0.0       +8.2      n/r      0     22,129     release-1.1.rst
release-1.1 leaf base    46af3c8   lpm_leaf      sign-off     +35.7     0.0       +3.9      n/r      0     28,846     release-1.1.rst
release-1.1 top base     46af3c8   sabzevar_lpm  sign-off     +16.0     0.0       +3.6      n/r      0     150,625    release-1.1.rst
release-1.1 eco1 base    46af3c8   sabzevar_lpm  sign-off     +16.0     0.0       +5.3      n/r      0     150,625    release-1.1.rst
release-1.1 lane north   46af3c8   lpm_lane      sign-off     +57.1     0.0       +6.2      n/r      0     20,736     release-1.1.rst
release-1.1 leaf north   46af3c8   lpm_leaf      sign-off     +36.2     0.0       +7.6      n/r      0     26,838     release-1.1.rst
release-1.1 top north    46af3c8   sabzevar_lpm  sign-off     +37.7     0.0       +10.0     n/r      0     137,297    release-1.1.rst
release-1.1 eco1 north   46af3c8   sabzevar_lpm  sign-off     +37.3     0.0       +8.9      n/r      0     137,297    release-1.1.rst
r12-0 base               19aa349~  sabzevar_lpm  sign-off     n/r       n/r       -0.8      n/r      n/r   150,625    release-1.2.rst
r12-1 base               055e5a6   sabzevar_lpm  sign-off     +40.7     0.0       +5.4      n/r      0     150,625    release-1.2.rst
r12-2 north              055e5a6   sabzevar_lpm  sign-off     +59.7     0.0       +6.2      n/r      0     137,297    release-1.2.rst
release-1.2-b lane base  5c65708   lpm_lane      sign-off     +62.8     0.0       +8.2      n/r      0     22,129     release-1.2.rst
release-1.2-b leaf base  5c65708   lpm_leaf      sign-off     +35.7     0.0       +3.9      n/r      0     28,846     release-1.2.rst
release-1.2-b top base   5c65708   sabzevar_lpm  sign-off     +16.0     0.0       +3.6      n/r      0     150,625    release-1.2.rst
release-1.2-b eco1 base  5c65708   sabzevar_lpm  sign-off     +16.0     0.0       +5.3      n/r      0     150,625    release-1.2.rst
release-1.2-b r12 base   5c65708   sabzevar_lpm  sign-off     +40.7     0.0       +5.4      n/r      0     150,625    release-1.2.rst
release-1.2-b lane north 5c65708   lpm_lane      sign-off     +57.1     0.0       +6.2      n/r      0     20,736     release-1.2.rst
release-1.2-b leaf north 5c65708   lpm_leaf      sign-off     +36.2     0.0       +7.6      n/r      0     26,838     release-1.2.rst
release-1.2-b top north  5c65708   sabzevar_lpm  sign-off     +37.7     0.0       +10.0     n/r      0     137,297    release-1.2.rst
release-1.2-b eco1 north 5c65708   sabzevar_lpm  sign-off     +37.3     0.0       +8.9      n/r      0     137,297    release-1.2.rst
release-1.2-b r12 north  5c65708   sabzevar_lpm  sign-off     +59.7     0.0       +6.2      n/r      0     137,297    release-1.2.rst
r13-1 lane north         3e968a2~  lpm_lane      sign-off     +56.9     0.0       +7.3      n/r      0     20,736     release-1.3.rst
r13-1 leaf north         3e968a2~  lpm_leaf      sign-off     +35.4     0.0       +7.7      n/r      0     26,838     release-1.3.rst
r13-1 top north          3e968a2~  sabzevar_lpm  sign-off     n/r       n/r       n/r       n/r      2     137,297    release-1.3.rst
r13-2 lane base          2c065ca   lpm_lane      sign-off     +61.1     0.0       +8.2      n/r      0     22,129     release-1.3.rst
r13-2 leaf base          2c065ca   lpm_leaf      sign-off     +35.9     0.0       +4.1      n/r      0     28,846     release-1.3.rst
r13-2 top base           2c065ca   sabzevar_lpm  sign-off     +40.2     0.0       +3.8      n/r      0     150,625    release-1.3.rst
r13-2 top north          2c065ca   sabzevar_lpm  sign-off     +58.4     0.0       +4.5      n/r      0     137,297    release-1.3.rst
flat-r13 base            01621ba   all levels    flat timing  +39.7     0.0       +3.7      n/r      n/r   n/r        release-1.3.rst
flat-r13 north           01621ba   all levels    flat timing  +58.4     0.0       +4.5      n/r      n/r   n/r        release-1.3.rst
eco2-1 base              0fb8a50   sabzevar_lpm  sign-off     +40.2     0.0       +4.1      n/r      0     150,625    release-1.4.rst
flat-eco2 base           0fb8a50   all levels    flat timing  +39.7     0.0       +4.1      n/r      n/r   n/r        release-1.4.rst
eco2-2 north             0fb8a50   sabzevar_lpm  sign-off     +19.3     0.0       +4.5      n/r      0     137,297    release-1.4.rst
flat-eco2 north          0fb8a50   all levels    flat timing  +16.3     0.0       +4.6      n/r      n/r   n/r        release-1.4.rst
release-1.4-a lane base  af1c0b3   lpm_lane      sign-off     +61.1     0.0       +8.2      n/r      0     22,129     release-1.4-run.rst
release-1.4-a leaf base  af1c0b3   lpm_leaf      sign-off     +35.9     0.0       +4.1      n/r      0     28,846     release-1.4-run.rst
release-1.4-a r13 base   af1c0b3   sabzevar_lpm  sign-off     +40.2     0.0       +3.8      n/r      0     150,625    release-1.4-run.rst
release-1.4-a eco2 base  af1c0b3   sabzevar_lpm  sign-off     +40.2     0.0       +4.1      n/r      0     150,625    release-1.4-run.rst
release-1.4-a lane north af1c0b3   lpm_lane      sign-off     +56.9     0.0       +7.3      n/r      0     20,736     release-1.4-run.rst
release-1.4-a leaf north af1c0b3   lpm_leaf      sign-off     +35.4     0.0       +7.7      n/r      0     26,838     release-1.4-run.rst
release-1.4-a r13 north  af1c0b3   sabzevar_lpm  sign-off     +58.4     0.0       +4.5      n/r      0     137,297    release-1.4-run.rst
release-1.4-a eco2 north af1c0b3   sabzevar_lpm  sign-off     +19.3     0.0       +4.5      n/r      0     137,297    release-1.4-run.rst
release-1.4-b lane base  af1c0b3   lpm_lane      sign-off     +62.8     0.0       +8.2      n/r      0     22,129     release-1.4-run.rst
release-1.4-b leaf base  af1c0b3   lpm_leaf      sign-off     +35.7     0.0       +3.9      n/r      0     28,846     release-1.4-run.rst
release-1.4-b top base   af1c0b3   sabzevar_lpm  sign-off     +16.0     0.0       +3.6      n/r      0     150,625    release-1.4-run.rst
release-1.4-b eco1 base  af1c0b3   sabzevar_lpm  sign-off     +16.0     0.0       +5.3      n/r      0     150,625    release-1.4-run.rst
release-1.4-b r12 base   af1c0b3   sabzevar_lpm  sign-off     +40.7     0.0       +5.4      n/r      0     150,625    release-1.4-run.rst
release-1.4-b lane north af1c0b3   lpm_lane      sign-off     +57.1     0.0       +6.2      n/r      0     20,736     release-1.4-run.rst
release-1.4-b leaf north af1c0b3   lpm_leaf      sign-off     +36.2     0.0       +7.6      n/r      0     26,838     release-1.4-run.rst
release-1.4-b top north  af1c0b3   sabzevar_lpm  sign-off     +37.7     0.0       +10.0     n/r      0     137,297    release-1.4-run.rst
release-1.4-c lane base  af1c0b3   lpm_lane      sign-off     +62.8     0.0       +8.2      n/r      0     22,129     release-1.4-run.rst
release-1.4-c leaf base  af1c0b3   lpm_leaf      sign-off     +35.7     0.0       +3.9      n/r      0     28,846     release-1.4-run.rst
release-1.4-c top base   af1c0b3   sabzevar_lpm  sign-off     +16.0     0.0       +3.6      n/r      0     150,625    release-1.4-run.rst
release-1.4-c eco1 base  af1c0b3   sabzevar_lpm  sign-off     +16.0     0.0       +5.3      n/r      0     150,625    release-1.4-run.rst
release-1.4-c r12 base   af1c0b3   sabzevar_lpm  sign-off     +40.7     0.0       +5.4      n/r      0     150,625    release-1.4-run.rst
release-1.4-c lane north af1c0b3   lpm_lane      sign-off     +57.1     0.0       +6.2      n/r      0     20,736     release-1.4-run.rst
release-1.4-c leaf north af1c0b3   lpm_leaf      sign-off     +36.2     0.0       +7.6      n/r      0     26,838     release-1.4-run.rst
release-1.4-c top north  af1c0b3   sabzevar_lpm  sign-off     +37.7     0.0       +10.0     n/r      0     137,297    release-1.4-run.rst
release-1.4-c eco1 north af1c0b3   sabzevar_lpm  sign-off     +37.3     0.0       +8.9      n/r      0     137,297    release-1.4-run.rst
release-1.4-c r12 north  af1c0b3   sabzevar_lpm  sign-off     +59.7     0.0       +6.2      n/r      0     137,297    release-1.4-run.rst
r15-v1 lane base         6095bc6~  lpm_lane      sign-off     +54.8     0.0       +5.7      n/r      0     22,129     release-1.5.rst
r15-v3 lane base         6095bc6~  lpm_lane      sign-off     +50.7     0.0       +6.0      n/r      0     22,129     release-1.5.rst
r15-v4 lane base         6095bc6~  lpm_lane      sign-off     +47.5     0.0       n/r       n/r      0     22,129     release-1.5.rst
r15-1 lane base          fa13e70   lpm_lane      sign-off     +60.1     0.0       +5.8      n/r      0     22,129     release-1.5.rst
r15-1 leaf base          fa13e70   lpm_leaf      sign-off     +34.2     0.0       +5.4      n/r      0     28,846     release-1.5.rst
r15-1 top base           fa13e70   sabzevar_lpm  sign-off     +35.9     0.0       +3.4      n/r      0     150,625    release-1.5.rst
r15-2 lane north         fa13e70   lpm_lane      sign-off     +57.8     0.0       +5.7      n/r      0     20,736     release-1.5.rst
r15-2 leaf north         fa13e70   lpm_leaf      sign-off     +35.8     0.0       +5.6      n/r      0     26,838     release-1.5.rst
r15-2 top north          fa13e70   sabzevar_lpm  sign-off     +100.4    0.0       +6.0      n/r      0     137,297    release-1.5.rst
release-1.5 lane base    2c39806   lpm_lane      sign-off     +60.1     0.0       +5.8      n/r      0     22,129     release-1.5.rst
release-1.5 leaf base    2c39806   lpm_leaf      sign-off     +34.2     0.0       +5.4      n/r      0     28,846     release-1.5.rst
release-1.5 top base     2c39806   sabzevar_lpm  sign-off     +35.9     0.0       +3.4      n/r      0     150,625    release-1.5.rst
release-1.5 lane north   2c39806   lpm_lane      sign-off     +57.8     0.0       +5.7      n/r      0     20,736     release-1.5.rst
release-1.5 leaf north   2c39806   lpm_leaf      sign-off     +35.8     0.0       +5.6      n/r      0     26,838     release-1.5.rst
release-1.5 top north    2c39806   sabzevar_lpm  sign-off     +100.4    0.0       +6.0      n/r      0     137,297    release-1.5.rst
r15-g1 leaf all base     e2d2bd6   lpm_leaf      sign-off     +41.6     0.0       +5.5      n/r      0     28,846     release-1.5.rst
r15-g1 leaf idle base    e2d2bd6   lpm_leaf      sign-off     +43.2     0.0       +5.0      n/r      0     28,846     release-1.5.rst
r15-g1 leaf wide base    e2d2bd6   lpm_leaf      sign-off     +38.2     0.0       +3.4      n/r      0     28,846     release-1.5.rst
r15-g1 leaf wide north   e2d2bd6   lpm_leaf      sign-off     +40.6     0.0       +4.5      n/r      0     26,838     release-1.5.rst
======================== ========= ============= ============ ========= ========= ========= ======== ===== ========== ===============================

n/r: not reached or not read at that stage. A commit with ``~`` was run with
uncommitted changes on top of it. ir-top-base-1 read 2.92% (VDD) and 3.43%
(VSS) with the top fed at the bumps on the old mesh, ir-top-base-2 1.94%
and 2.27% on the 2 um mesh. eco1-1 base failed equivalence, gatesim and frozen placement (inverted
register outputs and six neighbours moved by a site), eco1-1 north the
slew on a scan enable that took 16 new loads and the levels check against
a stale lane run; eco1-2 is the layout that ``runs/eco1.rst`` describes.
signoff-top-base-6 also failed port-register
skew (55 ps) and signoff-lane-north-1 the drop (0.318%); the clean-1 runs
all pass. r12-0 failed hold on the key inputs and was stopped; the tries
r12-v0 to r12-v19, whole layouts of release 1.2's base top judged by the
flow's own final timing, are listed in ``release-1.2.rst``. release-1.2-a, the
first release run of 1.2 (c04a86a), passed its base revision's five
sign-off runs and stopped on a full disk in the own checks; release-1.2-b
is the release run of record. r13-1 top north failed the clock slew
(61.2 ps at a spare flop) and routing (a short of a spare flop's clock
branch to the leaf's VDD pin), and r13-1's base runs were made again as
r13-2 after the spare plan changed; the north lane and leaf of r13-1 stand,
since their layouts did not change. eco2-2 north ended OPEN, on its
setup goal alone, which is on the pending list. release-1.4-a is part a of the release
run of 1.0 to 1.4 (releases 1.3 and 1.4); its eco2 north run ended FAIL
under the release bars on the same pending setup goal. release-1.4-b, part b
(releases 1.0 to 1.2), stopped on a full disk in its eco1 north run,
which gave no verdict; the runs listed before it passed. release-1.4-c
made part b again from a new clean checkout of the same commit, all ten
runs PASS, and is the release run of record of releases 1.0 to 1.2. Global-route overflow is the router's first count. The top's area is its die's
standard cells, the five partitions' outlines and the channels. r15-v1 to r15-v4 are tries
at release 1.5's base lane: r15-v1 failed the slew limit behind delay
chains that drove several SRAM pins (its hold figure is of that run),
r15-v3 the drop at a BUFx12f SRAM clock buffer (0.314%), and all three
their setup goal; the hold of r15-v4 was not read. r15-1 and
r15-2 end OPEN on their power goals alone, which are on the pending list. release-1.5 is the release run of
1.5 from a clean checkout of 2c39806 with the release bars: its six runs
end FAIL on the same pending power goals (and the tops on their levels
check), with every figure equal to r15-1 and r15-2. r15-g1 are the tries of
the leaf with clock gates from synthesis, made after the release run on
the tree of e2d2bd6 (runs ``lpm_leaf_r15_gates_*``): the base runs of
every enable gated (all) and of the idle enables only (idle) end FAIL on
the power goal (54.619 and 54.910 mW), the wide-cluster try PASS in the
base revision (54.380 mW) and FAIL on the power goal in the north one
(54.617 mW).
