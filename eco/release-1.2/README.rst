ECO 1 of release 1.2: scripts and patches
=========================================

These files are ECO 1 (epoch edge select, CONTROL[3] EPOCH_FALLING) as it ran on release 1.1's
routed database, copied unchanged from commit 2d8abbf (tag ``release-1.2``):

=====================  ===========================================================
File here              Path and use at commit 2d8abbf
=====================  ===========================================================
``rtl.patch``          ``eco/epoch_edge_select/rtl.patch``: the RTL change, applied
                       to a copy of the sources for the ECO's synthesis
``eco.tcl``            ``eco/epoch_edge_select/eco.tcl``: the netlist edit on
                       ``6_final.odb`` with spare cells
``route.tcl``          ``eco/epoch_edge_select/route.tcl``: the metal-only route of
                       the touched nets
``extract.tcl``        ``eco/epoch_edge_select/extract.tcl``: extraction of the ECO
                       database
``timing.tcl``         ``eco/epoch_edge_select/timing.tcl``: timing of the new paths
``masks.py``           ``eco/epoch_edge_select/masks.py``: the layers that differ
                       from the base GDS
``picture.tcl``        ``eco/epoch_edge_select/picture.tcl``: the ECO's layout picture
``doris_eco1.toml``    ``signoff/doris_eco1.toml``: the sign-off configuration of the
                       ECO database
=====================  ===========================================================

They run only at that commit, from its Makefile (``make signoff`` there builds the base flow,
``make eco`` and the ECO's sign-off), and ``make release_1_2`` runs that commit's ``make signoff``
in a worktree. Main's build and CI do not read this folder. Revision B carries the change in its
RTL (commit e70939f), so its layout needs no metal ECO. The bench patch of the same ECO, which
adds the ``epoch_edge`` run to the locked testbench, stays in ``eco/epoch_edge_select`` and is
applied to every bench run.
