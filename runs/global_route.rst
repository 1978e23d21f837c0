Global routing capacity
=======================

The first global route reserved 65% of the Metal2 tracks, 50% of Metal3 and 15% above, to keep
detailed routing short. It overflowed the reserved capacity by 1,363 tracks on 555 gcell edges,
nearly all on Metal2 in the macros' pin channels and beside the overdrive tables, where the pins of
the SRAMs escape upright. Over the whole die Metal2 carried only 31% of its reduced capacity.

We routed the clock-tree database again with less reserved and read the overflow.

=======  =======  =======  ===============  ===================
Metal2   Metal3   above    overflow edges   overflow (tracks)
=======  =======  =======  ===============  ===================
0.65     0.5      0.15     555              1,363
0.5      0.4      0.15     21               22
0.4      0.3      0.1      26               26
0.3      0.2      0.1      12               12
=======  =======  =======  ===============  ===================

The edges left at 0.5 and below lie at the corners of macro halos, where a gcell keeps two or three
tracks and the router reports free tracks beside them::

    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.

We took 0.5, 0.4 and 0.15. After repair and antenna diodes the route stood at 53 edges and 56
tracks, all at halo corners. Detailed routing then finished with no violations after five
iterations (600, 50, 33, 28, 27, 0) in about ten seconds.

Once every port had a buffer (see the second sign-off record), the same settings overflowed again,
by 529 tracks in the first route and by 1,231 in the fresh route ahead of detailed routing, most of
it horizontal at the mouths of the decoder's macro channels. Detailed routing still closed, after
2,238 violations in its first pass. We compared the settings once more on the new clock-tree
database.

=======  =======  =======  ===============  ===================
Metal2   Metal3   above    overflow edges   overflow (tracks)
=======  =======  =======  ===============  ===================
0.5      0.4      0.15     293              424
0.5      0.3      0.15     47               48
0.5      0.3      0.1      40               42
0.4      0.3      0.1      10               10
=======  =======  =======  ===============  ===================

The flow now uses 0.4, 0.3 and 0.1. The route ahead of detailed routing is over by 67 tracks on 66
edges, one or two at each, all at halo corners with free tracks. Detailed routing closes in seven
iterations (609, 59, 37, 26, 23, 17, 0), and the routed slack is unchanged.
