.. ==========================================================================
.. top_14_bumps.rst: top bump sources moved onto their own straps
.. ==========================================================================

=====================================================
T26: every bump source on a strap of its own rail
=====================================================

1 Cause
=======

The bump arrays of release 1.2 were laid over the top's bounding
rectangle. VDD bumps stood on the westmost VDD strap (x = 8 um) at a 50 um
pitch, and VSS bumps 5 um east of them, half a pitch higher. Two VSS bumps,
at (213, 47) and (213, 97) um, have their centres in the L but 16 um pads
that reach 6.8 um past the notch's west edge (x = 214.236 um). The only VSS
strap under those pads, at x = 212 to 214 um, runs from y = 120.9 um up,
because pdngen stops it at the notch's top, so the two bumps fed nothing.
The bump script left them out of the drop analysis's sources, and the
top's record of release 1.2 (run T18) listed them as a weakness.

2 Fix
=====

The VSS array now stands half a strap pitch (5 um) west of the VDD array,
and the VDD array starts on the westmost VDD strap from which no pad of
either array crosses the notch's west edge, x = 28 um, with VSS at 23 um.
The notch's edge then falls between the pads at 170 to 186 um and 215 to
236 um. Pitch, pad size, the half-pitch offset to the north and the 2 um
steps of the source points are unchanged. A bump of the top with no M9
strap of its rail under its pad now stops the bump script instead of being
left out::

   bump_sources: VDD 35 bumps from 28.000 22.000, 265 source points
   bump_sources: VSS 26 bumps from 23.000 47.000, 208 source points

``make own-bump-sources`` reads every source of ``signoff/sie_top.toml``
against the layout's M9 special wires and fails on a source that lies on
no strap of its own net. It joins the own checks. Its planted fault moves
one VSS source onto the VDD strap beside it (``make
own-bump-sources-fault``)::

   FAIL  bump sources: VSS source M9 28.000 40.000 lies on no M9 strap of VSS
   PASS  planted fault: the VSS source moved to 28.000 40.000 is caught

With the release 1.2 starting strap forced back in, the bump script stops
on "the VSS bump at 213.0 47.0 has no M9 strap of its rail under its pad".

3 Drop
======

The sign-off command's ``ir`` check ran alone (``--only ir``) on release
1.3's routed top, once with the old sources and once with the new ones. The
table gives the worst static drop of each rail against the 0.7 V supply.

=========  ====================  ====================
Rail       Old sources           New sources
=========  ====================  ====================
VDD        1.60% (11.2 mV)       1.73% (12.1 mV)
VSS        1.73% (12.1 mV)       1.54% (10.8 mV)
bumps      37 VDD, 26 VSS        35 VDD, 26 VSS
=========  ====================  ====================

The worst rail stays at 1.73%, under the top's 2.5% share. The VDD drop
rises because the new pattern has two fewer VDD bumps, whose centres fall
outside the L. Two other patterns that keep every pad on a strap of its rail
were run the same way: VDD at 8 um with VSS 5 um west (1.60% and 1.79%) and
VDD at 18 um with VSS 5 um east (1.74% and 1.54%). The chosen one has the
lowest worst rail. The grid is unchanged, so the VSS strap beside the notch
is still cut at the notch's top, and no bump now needs it.

The figures rest on the kit's typical-only memory views, as every drop
figure of the project does. Revision B's own drop is in its record runs.
