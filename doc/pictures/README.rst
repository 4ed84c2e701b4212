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

``tiadc_top_routed.png`` shows the routed top of release 2.2 and
``tiadc_lane_routed.png`` the routed lane, which release 2.2 builds as release
2.1 did (the same DEF), both built at the 10 GS/s grade (``make signoff``,
runs/release-2.2.rst).
