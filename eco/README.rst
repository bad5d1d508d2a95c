Functional ECOs
===============

A functional change to a signed-off top is made on its final layout, not by a
new build. Put the change to the RTL, the bench and the model here as patches
(``-p1`` against the repository's root), and give the change a design file and
a sign-off configuration of its own with a ``[frozen]`` table.

``make eco-sources`` applies the patches to a copy of the sources in
``build/eco/src``. ``make synth-eco`` synthesizes the patched top,
``make eco-patch`` finds the endpoints whose cones differ in function
(``scripts/eco_cones.py``), ``make eco-place`` brings those cones into the
top's final database with every old cell held (``flow/top/eco_patch.tcl``) and
``make final-eco`` repairs, finishes and streams the result to
``build/hpic_top_eco``.

Release 1.3 was made this way (the per-antenna enable, commit ``189a077``).
Its patches became the frozen source in release 1.4, so this folder holds none
at present.
