======
Images
======

The pictures here are drawn by ``make doc-images`` (``flow/image.tcl``)
from the routed layouts (``final``): the base tile and ``spectral`` of
run r18; the base top and the revised tile of r19; the revised
``spectral`` of r19 (that of sign-off run specrev4) and the revised top of
r20 (that of toprev6), both drawn in r20. The top shows the
partitions as their abstracts, so its own cells, which stand in the hub
and the corridor, are too small to see at this scale.
