======================
Spare cells of cbe_top
======================

Written by eco/spare/spares.tcl from ``build/spare/top/final.odb``.

The database holds 140 spare cells in 10 modules, with 50 tie cells, next to 6,566 other cells, so the
spares add 2.13%. Fill, tap, decap and antenna cells and the macros are not counted.
The register farthest from a module centre is ``count_b_captured[10]_reg``,
at 439.1 um against a bound of 480 um. The check read SPARES PASS.

Each row of ``spares.csv`` is a spare or tie cell at its placed origin. A module's centre is the
middle of the box around its cells.

======  ==========  ==========  ======  =========
Module  x (um)      y (um)      Spares  Tie cells
======  ==========  ==========  ======  =========
00      449.76      234.36      14      5
01      1309.68     230.58      14      5
02      2171.76     238.14      14      5
03      3033.60     232.47      14      5
04      450.72      801.36      14      5
05      1312.32     799.47      14      5
06      2173.44     799.47      14      5
07      3021.60     805.14      14      5
08      3951.36     393.12      14      5
09      3948.72     636.93      14      5
======  ==========  ==========  ======  =========
