==========================================
Run 03: pin channel blockages and the rows
==========================================

1 Failure
=========

The first macro script put a partial placement blockage (60% density) in every pair's pin channel, to
keep room for the macros' pin access. On a scratch build, detailed placement then failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (3792).
    [ERROR DPL-0033] detailed placement checks failed.

All 3,792 cells named were the end caps of the short row segments in the channels and between the pairs.

2 Cause and fix
===============

The detailed placer treats every placement blockage as hard, whatever its density, so the rows in the
channels had no legal site left while the end caps stood in them. The channels hold the first read
selection of the vector store, so they must take cells anyway. The partial blockages were removed, and
only the hard halos of 1.08 um around each macro remain. With that change the same scratch database
legalized with no failure (average displacement 0.2 um, largest 9.9 um).

3 Not checked
=============

Whether the channel mouths crowd at global routing is judged from the congestion estimate of run 06, not
by a separate experiment.
