===========================
Newquay-EWA documentation
===========================

Newquay-EWA assembles hits from eight front-end links into RF bucket order
for a fixed-target streaming readout, with the bucket timing kept on the
accelerator RF by a tracking loop.

* `Newquay-EWA specification <specification.html>`_
* `Newquay-EWA interface <interface.html>`_
* `Merge protocol model <merge_model.html>`_
* `Newquay-EWA design review <design_review.html>`_
* `Newquay-EWA integration notes <integration.html>`_
