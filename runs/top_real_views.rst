Top on the partition's views (top-p4, top-p5)
=============================================

top-p4 was the first top placement on the partition's own abstract and timing
models. It missed by -1.9 ps after placement, on ``u_bank3/scan_in[1]``, and by
-41.4 ps on global-route wires.

Diagnosis
---------

The partition's models are written from its flow constraints, in which
``scan_en`` is free, so that the top's shift mode keeps the scan arcs. The
functional mode at the top times those arcs as well, and the scan input of the
far partition was the worst path. Between top-p4 and top-p5 the partition's
RTL also changed (the read-select tree of bank-p3), and the partition, its
models and the top were rebuilt.

======================  ===========  ===========
stage                   top-p4       top-p5
======================  ===========  ===========
spine out               -1.9         +108.4
X                       +80.5        +40.1
P                       +10.1        +45.2
O                       +71.1        +96.2
engine                  +61.8        +50.3
design, placement       -1.9         +40.1
design, global route    -41.4        -13.2
======================  ===========  ===========

Left open
---------

The worst stage on global-route wires in top-p5 is -13.2 ps. Whether X needs
the reserve stage is decided on the routed top. The partition's models in
func still carry the scan arcs.
