.. ----------------------------------------------------------------------------
.. README.rst  Generated layout pictures
.. ----------------------------------------------------------------------------

Layout pictures
===============

The pictures in this folder are generated. Each is drawn from a level's DEF by
``flow/common/picture.tcl`` (``make picture-top`` and ``make
picture-lane-routed``, into ``build/layout/pictures/``) and then scaled down
for the repository with ImageMagick::

    convert build/layout/pictures/tiadc_top_placed.png -resize 1200x doc/pictures/tiadc_top_placed.png
    convert build/layout/pictures/tiadc_lane_routed.png -resize x700 doc/pictures/tiadc_lane_routed.png

``tiadc_top_placed.png`` shows the top after detailed placement (run
top-place-9), and ``tiadc_lane_routed.png`` the signed-off lane (run lane_r4).
