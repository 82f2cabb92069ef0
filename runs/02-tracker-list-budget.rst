.. ===========================================================================
.. 02-tracker-list-budget.rst    list-update slack kept for the margin
.. ===========================================================================

==================================
Run 02: Tracker List-Update Budget
==================================

1. Failure
==========

The list update must keep at least 200 ps of setup slack at SS for the
displacement margin that is planned as a later change (DR-4). The first
synthesis of the tracker met the 1.0 ns period, but the loop from the list
registers through the 21-bit compares and the shift back into the list
kept only about 105 ps. With only the period as a bound, synthesis had
mapped the compares for area.

2. Fix
======

The tracker's functional constraints hold the loop's paths, from the list
state and the bin power to the list and decision registers, to 800 ps with
a max delay. The reason stands in a comment beside it. The bound makes
synthesis and placement repair the loop as if the period were 800 ps, and
the sign-off timing reads the slack against it.

3. Result
=========

The result is given in the following table (synthesis estimate, SS, with
ideal clocks). The slack against the period is the slack against the
800 ps bound plus 200 ps.

================================  =========  ==========
Figure                            Before     After
================================  =========  ==========
list loop slack to the period     87 ps      205 ps
list loop slack to 800 ps                    +4.9 ps
list loop arrival                            733.9 ps
tracker cells                     11,618     11,782
================================  =========  ==========

The slack after routing is still to be measured.
