=======================
Spare cells of cbe_core
=======================

Written by eco/spare/spares.tcl from ``build/spare/core/final.odb``.

The database holds 966 spare cells in 69 modules, with 345 tie cells, next to 48,016 other cells, so the
spares add 2.01%. Fill, tap, decap and antenna cells and the macros are not counted.
The register farthest from a module centre is ``g_slice[2].u_slice.codeword_pipe[56]_reg``,
at 166.4 um against a bound of 170 um. The check read SPARES PASS.

Each row of ``spares.csv`` is a spare or tie cell at its placed origin. A module's centre is the
middle of the box around its cells.

======  ==========  ==========  ======  =========
Module  x (um)      y (um)      Spares  Tie cells
======  ==========  ==========  ======  =========
00      86.88       86.94       14      5
01      250.08      86.94       14      5
02      413.28      86.94       14      5
03      576.48      86.94       14      5
04      738.00      86.94       14      5
05      897.60      90.72       14      5
06      1061.52     86.94       14      5
07      1232.64     79.38       14      5
08      1385.52     85.05       14      5
09      1551.84     88.83       14      5
10      1708.08     83.16       14      5
11      1880.40     85.05       14      5
12      2039.04     81.27       14      5
13      2204.64     88.83       14      5
14      2387.52     85.05       14      5
15      2535.12     88.83       14      5
16      2699.52     88.83       14      5
17      2862.00     85.05       14      5
18      3025.44     83.16       14      5
19      3183.60     86.94       14      5
20      3352.08     86.94       14      5
21      3515.04     86.94       14      5
22      3678.24     86.94       14      5
23      86.88       253.26      14      5
24      250.08      253.26      14      5
25      413.28      253.26      14      5
26      565.44      255.15      14      5
27      740.64      247.59      14      5
28      897.12      251.37      14      5
29      1064.88     253.26      14      5
30      1219.68     253.26      14      5
31      1394.88     262.71      14      5
32      1549.20     257.04      14      5
33      1712.16     253.26      14      5
34      1883.04     253.26      14      5
35      2041.20     251.37      14      5
36      2213.52     249.48      14      5
37      2375.04     251.37      14      5
38      2523.36     253.26      14      5
39      2691.60     257.04      14      5
40      2863.20     245.70      14      5
41      3017.28     253.26      14      5
42      3192.00     255.15      14      5
43      3349.92     255.15      14      5
44      3515.04     253.26      14      5
45      3678.24     253.26      14      5
46      85.92       413.91      14      5
47      250.08      415.80      14      5
48      412.32      413.91      14      5
49      573.60      412.02      14      5
50      736.08      415.80      14      5
51      883.68      423.36      14      5
52      1074.24     413.91      14      5
53      1226.40     427.14      14      5
54      1388.16     417.69      14      5
55      1555.92     419.58      14      5
56      1714.56     404.46      14      5
57      1882.08     398.79      14      5
58      2040.00     417.69      14      5
59      2216.88     410.13      14      5
60      2383.68     415.80      14      5
61      2537.76     406.35      14      5
62      2677.20     415.80      14      5
63      2854.80     419.58      14      5
64      3023.52     413.91      14      5
65      3186.00     417.69      14      5
66      3351.84     415.80      14      5
67      3515.04     415.80      14      5
68      3678.24     415.80      14      5
======  ==========  ==========  ======  =========
