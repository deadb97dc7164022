DRC on further windows of release 1.3's layout
==============================================

Sign-off's DRC deck runs on 65 of the die's 324 windows in one draw, and ``--seed`` draws others.
On the build of ``signoff_14`` (``runs/signoff_14.rst``), whose ``11_final.odb`` is release 1.3's
(``runs/signoff_16.rst``) and whose GDS differs from it in time stamps alone, ``signoff run
signoff/sru.toml --only drc --seed N --out build/signoff-drc-seedN -j 4`` ran for seeds 2 to 9, one at a
time, from 09:26 to 10:38, beside the closure run ``signoff_16``. On ``signoff_16``'s own build the same
command ran for seeds 10 to 17 (11:00 to 12:08) and, in a second chain beside it, 18 to 21 (11:32 to
12:06). Every draw passes with 0 markers in the judged rules:

====== ======= ================================================
Draw   Time    Markers in rules that stock blocks break too
====== ======= ================================================
1      594 s   26,599 in 17 rules (``signoff_16``'s sign-off)
2      503 s   28,526 in 16 rules
3      529 s   28,621 in 15 rules
4      561 s   30,240 in 17 rules
5      562 s   30,790 in 17 rules
6      575 s   28,901 in 17 rules
7      523 s   30,378 in 18 rules
8      518 s   29,305 in 17 rules
9      494 s   27,331 in 17 rules
10     513 s   28,327 in 16 rules
11     489 s   28,931 in 18 rules
12     501 s   29,062 in 16 rules
13     497 s   28,449 in 17 rules
14     509 s   27,487 in 17 rules
15     497 s   32,147 in 17 rules
16     520 s   30,791 in 18 rules
17     516 s   28,860 in 18 rules
18     503 s   28,198 in 17 rules
19     503 s   29,532 in 18 rules
20     509 s   29,335 in 17 rules
21     507 s   27,237 in 16 rules
====== ======= ================================================

Sign-off does not name the windows it draws. As in ``runs/drc_windows_1.rst``, each window's GDS was
read with KLayout and placed on a grid of 36 by 9 (9.87 um squares) by the centre of the box common to
its cell layers, a reading made here and not a sign-off figure. By that reading the first nine draws
cover 209 windows, seventeen cover 229, and all 21 cover 234:

=============================================== ======== ============ ===========
Windows                                         All      Covered      Not covered
=============================================== ======== ============ ===========
no macro in the window                          219      183          36
partly over a macro                             38       38           0
over half their area a macro (black boxes)      67       13           54
=============================================== ======== ============ ===========

Seeds 18 to 21 added 5 windows, so further draws add few. Of the 36 windows without a macro that no
draw reached, 19 lie in the west columns 0 to 2 and the east columns 34 and 35, and of the other 17,
5 lie on the top and bottom rows. They were not run, nor were the macro windows, and why the draws pass
them by was not examined.
