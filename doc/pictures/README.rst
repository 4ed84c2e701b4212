.. ----------------------------------------------------------------------------
.. README.rst  Generated layout pictures
.. ----------------------------------------------------------------------------

Layout pictures
===============

The pictures in this folder are generated. Each is drawn from a level's DEF by
``flow/common/picture.tcl`` (``make picture-lane`` and ``make picture-top``, in
``build/layout/pictures/``) and then scaled down for the repository with
ImageMagick, for example::

    convert build/layout/pictures/tiadc_top_placed.png -resize 1200x doc/pictures/tiadc_top_placed.png
    convert build/layout/pictures/tiadc_lane_placed.png -resize x700 doc/pictures/tiadc_lane_placed.png

The placed pictures show both levels after detailed placement.
