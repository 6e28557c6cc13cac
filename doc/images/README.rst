======
Images
======

The pictures here are drawn by ``make doc-images`` (``flow/image.tcl``)
from the routed layouts (``final``), all of run r18. The top shows the
partitions as their abstracts, so its own cells, which stand in the hub
and the corridor, are too small to see at this scale.
