..
   ============================================================================
   runs.rst
   Table of implementation runs
   ============================================================================

==========
Runs table
==========

Each run that decided something has a row below and a record in this
folder. Slack is at SS in ``func`` with the derates and uncertainty of the
constraints. Before the clock tree it is taken with ideal clocks and
placement parasitics, and hold is then only indicative. Overflow and DRC
count are given once a run reaches global and detailed routing.

``runs/signoff.csv`` holds the main figures of the last recorded whole
sign-off run of each level. It is written by the sign-off command itself
(``signoff run signoff/tile.toml --record``), which later runs compare
against, and is not edited by hand.

============= ======== ======= ============ ======= ======= ======== ======== ====== ===============
Run           Commit   Level   Stage        WNS ps  TNS ps  Hold ps  Overflow DRC    Area um2
============= ======== ======= ============ ======= ======= ======== ======== ====== ===============
xrf_depth     495a45e  tile    synthesis    -109    n/a     n/a      n/a      n/a    4,669 (cells)
place_1       f0b312a  tile    placement    0       0       -6.6     n/a      n/a    9,558 (core)
place_1       f0b312a  cluster placement    0       0       +0.7     n/a      n/a    104,446 (core)
route_1       0cf89a5  tile    sign-off     +30.7   0       +8.7     0        0      9,558 (core)
route_1       0cf89a5  cluster sign-off     -44.9   -205    -20.7    0        0      104,446 (core)
flat_1        0cf89a5  flat    flat timing  -27.2   n/a     +1.3     n/a      n/a    n/a
signoff_1     fa46c7a  tile    sign-off     +30.7   0       +8.7     0        0      9,558 (core)
route_2       acbf183  tile    final        +27.1   0       +11.3    0        0      9,558 (core)
route_2       acbf183  cluster final        +73.7   0       +10.2    0        0      104,446 (core)
flat_2        acbf183  flat    flat timing  +31.6   n/a     +10.2    n/a      n/a    n/a
signoff_2     acbf183  tile    sign-off     +32.8   0       +9.9     0        0      9,558 (core)
signoff_2     acbf183  cluster sign-off     +46.8   0       +9.9     0        0      104,446 (core)
route_3       05dc742  tile    final        +34.7   0       +13.0    0        0      10,638 (core)
route_3       05dc742  cluster final        +86.9   0       +11.8    0        0      114,383 (core)
flat_3        05dc742  flat    flat timing  +44.0   n/a     +7.7     n/a      n/a    n/a
signoff_3     05dc742  tile    sign-off     +43.1   0       +12.3    0        0      10,638 (core)
signoff_3     05dc742  cluster sign-off     +88.1   0       +7.0     0        0      114,383 (core)
handoff_1     05dc742  both    views        n/a     n/a     n/a      n/a      n/a    n/a
release_1     42bcdd8  both    release      +88.1   0       +7.0     0        0      114,383 (core)
hold_1        614111a  both    hold count   n/a     n/a     n/a      n/a      n/a    n/a
correlation   614111a  both    extraction   n/a     n/a     n/a      n/a      n/a    n/a
route_4 a     -        tile    final        +18.3   0       +9.3     0        0      10,638 (core)
route_4 b     -        cluster final        -404.9  -10,294 +3.7     0        0      114,383 (core)
route_4 c     -        tile    final        +27.8   0       +8.1     0        0      10,527 (core)
route_4 d     12b96e5  cluster sign-off     +35.0   0       +4.1     0        0      113,352 (core)
route_4 e     ffa8c03  cluster final        +23.3   0       +6.7     0        0      113,352 (core)
signoff_4     614111a  tile    sign-off     +29.5   0       +8.1     0        0      10,527 (core)
signoff_4     614111a  cluster sign-off     +25.8   0       +6.7     0        0      113,352 (core)
flat_4        614111a  flat    flat timing  +29.4   n/a     +6.7     n/a      n/a    n/a
handoff_2     614111a  both    views        n/a     n/a     n/a      n/a      n/a    n/a
release_2     5ab07cf  both    release      +25.8   0       +6.7     0        0      113,352 (core)
release_2     9921e4f  both    release      +25.8   0       +6.7     0        0      113,352 (core)
route_5       bf54a55  tile    final        +26.4   0       +8.7     0        0      10,527 (core)
route_5       bf54a55  cluster final        +4.9    0       +4.8     0        0      113,352 (core)
signoff_5     5d84e6c  tile    sign-off     +26.6   0       +8.3     0        0      10,527 (core)
signoff_5     5d84e6c  cluster sign-off     +6.6    0       +5.8     0        0      113,352 (core)
signoff_5     5d84e6c  flat    flat timing  +4.6    n/a     +5.8     n/a      n/a    n/a
eco_1         119dc9f  tile    metal ECO    +24.6   0       +8.7     0        0      10,527 (core)
eco_1         119dc9f  cluster metal ECO    +4.9    0       +4.8     0        0      113,352 (core)
eco_1         e4f55ce  tile    ECO sign-off +26.6   0       +8.3     0        0      10,527 (core)
eco_1         e4f55ce  cluster ECO sign-off +6.6    0       +5.8     0        0      113,352 (core)
eco_1         e4f55ce  flat    ECO flat     +4.6    n/a     +5.8     n/a      n/a    n/a
release_3     5d84e6c  both    release      +6.6    0       +5.8     0        0      113,352 (core)
route_6       0ebfe09  cluster final        +57.9   0       +6.2     0        0      113,352 (core)
signoff_6     0ebfe09  cluster sign-off     +58.0   0       +6.2     0        0      113,352 (core)
signoff_6     0ebfe09  flat    flat timing  +26.4   n/a     +6.2     n/a      n/a    n/a
correlation_3 0ebfe09  both    estimate     n/a     n/a     n/a      n/a      n/a    n/a
eco_2         8f0c757  tile    ECO sign-off +26.6   0       +8.3     0        0      10,527 (core)
eco_2         8f0c757  cluster ECO sign-off +58.0   0       +6.2     0        0      113,352 (core)
eco_2         8f0c757  flat    ECO flat     +26.4   n/a     +6.2     n/a      n/a    n/a
release_4     8f0c757  both    release      +26.6   0       +6.2     0        0      113,352 (core)
route_7       aefefe5  tile    final        +26.7   0       +6.5     0        0      10,527 (core)
route_7       aefefe5  cluster ECO stopped  +10.9   n/a     -10.2    0        n/a    113,352 (core)
signoff_7     aefefe5  tile    sign-off     +29.5   0       +7.1     0        0      10,527 (core)
route_8 a     c7a9081  tile    final        +29.2   0       +8.4     0        0      10,527 (core)
route_8 b     c7a9081  cluster final        +58.5   0       +6.1     0        0      113,352 (core)
route_8 c     938da54  cluster final        +10.9   0       +6.1     0        0      113,352 (core)
route_8 d     -        cluster final        +4.1    0       +7.8     0        0      113,352 (core)
route_8 e     9baee90  cluster final        +14.9   0       +7.8     0        0      113,352 (core)
signoff_8     c7a9081  tile    sign-off     +29.7   0       +8.3     0        0      10,527 (core)
signoff_8     9baee90  cluster sign-off     +15.1   0       +7.8     0        0      113,352 (core)
signoff_8     9baee90  flat    flat timing  +10.0   n/a     +7.8     n/a      n/a    n/a
release_5     11577a4  both    clean clone  +15.1   0       +7.8     0        0      113,352 (core)
============= ======== ======= ============ ======= ======= ======== ======== ====== ===============

The RTL is frozen at commit fd42a01, the RTL of route_2, flat_2 and
signoff_2 and of every later run up to release 1.1. Commit b342e55 added
the REVISION register for release 1.2, because no register read back a
metal revision, and route_5 and every later run carry it. Release 1.0 is commit 42bcdd8
(``runs/release_1.rst``), release 1.1 is commit 9921e4f
(``runs/release_2.rst``), release 1.2 is commit 5d84e6c
(``runs/release_3.rst``), and release 1.3 is commit 8f0c757
(``runs/release_4.rst``). Commit c7b254f gated the tile's SRAM clocks for
power, and route_7 and every later run carry the gates. Commits 7e8d21e,
5edab80, 8192c6f and c7a9081 mend the ring crossing's reset, the PF_GO
refusal, the R beat check and the response crossing's margin, each from a
failing test, and route_8 and every later run carry them. A later RTL change needs a reason from a report,
a review or a failing test, and its run record names it.
