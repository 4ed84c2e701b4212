.. ----------------------------------------------------------------------------
.. README.rst  Generated layout pictures
.. ----------------------------------------------------------------------------

Layout pictures
===============

The pictures in this folder are generated. Each is drawn from a level's DEF by
``flow/common/picture.tcl`` (``make picture-lane-routed`` and
``make picture-top-routed``, into ``build/layout/pictures/``) and then scaled
down for the repository with ImageMagick::

    convert build/layout/pictures/tiadc_top_routed.png -resize 1200x doc/pictures/tiadc_top_routed.png
    convert build/layout/pictures/tiadc_lane_routed.png -resize x700 doc/pictures/tiadc_lane_routed.png
    convert build/layout/pictures/tiadc_top_eco.png -resize 1000x doc/pictures/tiadc_top_eco.png

``tiadc_top_routed.png`` shows the routed top of run top-route-7, and
``tiadc_lane_routed.png`` the lane of run lane_r7. ``tiadc_top_eco.png`` is
drawn by ``flow/eco/picture.tcl`` (``make picture-eco``) from the release 1.3
ECO's final DEF: the cells that the ECO adds, in green, among the cells of
the capture logic around them.
