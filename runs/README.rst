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

==================== ========= ============= ============ ========= ========= ========= ======== ===== ========== ===============================
Run                  Commit    Level         Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC   Area (um2) Record
==================== ========= ============= ============ ========= ========= ========= ======== ===== ========== ===============================
place-top-1          77207d0   sabzevar_lpm  placement    -154.0    -415.3    n/r       n/r      n/r   n/r        placement-1.rst
place-top-2          702bf59   sabzevar_lpm  placement    -24.7     -24.7     29.5      n/r      n/r   n/r        placement-1.rst
place-top-3          9ff452f~  sabzevar_lpm  placement    -19.2     -32.9     25.8      n/r      n/r   n/r        placement-1.rst
place-lane-4         e0825c1   lpm_lane      placement    +41.6     0.0       20.1      n/r      n/r   11,005     placement-1.rst
place-leaf-4         e0825c1   lpm_leaf      placement    +33.6     0.0       25.5      n/r      n/r   14,048     placement-1.rst
place-top-4          e0825c1   sabzevar_lpm  placement    +81.0     0.0       28.7      n/r      n/r   119,234    placement-1.rst
signoff-lane-5       e846512   lpm_lane      sign-off     +62.8     0.0       +8.2      0        0     22,129     lpm_lane-signoff.rst
signoff-leaf-4       e846512   lpm_leaf      sign-off     +35.7     0.0       +3.9      0        0     28,846     lpm_leaf-signoff.rst
signoff-top-4        e846512   sabzevar_lpm  sign-off     +25.1     0.0       +1.2      2        0     150,625    sabzevar_lpm-signoff.rst
signoff-top-5        9b27182   sabzevar_lpm  sign-off     +25.1     0.0       +1.2      2        0     150,625    sabzevar_lpm-signoff.rst
==================== ========= ============= ============ ========= ========= ========= ======== ===== ========== ===============================

n/r: not reached or not read at that stage. The top's area is its die's
standard cells, the five partitions' outlines and the channels.
