Routed repair in every mode
===========================

The fourth run's worst hold was +0.032 ns, in the shift mode at the fast corner, from ``scan_en``
to the scan-enable pin of ``u_enc/u_framing/s1_data[22]``. The routed repair stage timed only the
functional constraints, so the shift paths and the capture cycle kept whatever margin the
placement-stage shift repair had left them, and the router then took some of it. The functional
mode itself was held at +0.132 ns by the same stage, with a target of 0.12 ns.

The routed repair (``flow/scripts/eco.tcl``, through ``flow/scripts/load_modes.tcl``) now loads
the func, shift and bist constraints as modes of one timing session, with a slow and a fast scene
each and the routed parasitics in all six, and repairs setup and hold over every scene at once with
the functional hold target of 0.12 ns (``ECO_HOLD_MARGIN``). The stage runs when any scene misses
setup or has less than 0.08 ns of hold. The final stage reports the same six scenes.

The flow's own figures on the routed layout, before and after the repair (ns)::

    routed:                                      final (extracted again):
      scene             setup       hold           scene             setup       hold
      func_slow        0.3896     0.1708           func_slow        0.3865     0.3613
      func_fast        1.1598     0.0573           func_fast        1.1586     0.1370
      shift_slow       3.3568     0.1708           shift_slow       3.3558     0.3613
      shift_fast       4.0808     0.0632           shift_fast       4.0805     0.1370

The repair found 267 endpoints under the target, where the functional constraints alone had shown
171. The hold repair inserted 919 buffers and resized 271 cells, and the limit repair added 9
buffers and resized 15. Of the 928 new cells, 907 are sg13g2_buf_1, 9 are delay cells and 12 are
larger buffers. The stage that timed only the functional mode
had inserted 920 hold buffers and resized 130, so the cell count is about the same and the buffers
sit on other paths. Detailed routing of the 1,964 touched nets ended with no violation and no
antenna fault.

The sign-off command's slack, electrical, parasitics and clocks checks on the new layout
(``--only``, all passed) against the fourth whole run, worst slack in ns:

=====  ======  ===========  ===========  ===========  ===========  ===========  ===========
mode   corner  hold before  hold after   output hold  output hold  removal      removal
                                         before       after        before       after
=====  ======  ===========  ===========  ===========  ===========  ===========  ===========
func   slow    +0.382       +0.383       +0.601       +0.635       +0.666       +0.669
func   typ     +0.227       +0.228       +0.358       +0.376       +0.379       +0.381
func   fast    +0.132       +0.133       +0.215       +0.228       +0.237       +0.238
shift  slow    +0.182       +0.382       +0.599       +0.633       +0.418       +0.418
shift  typ     +0.094       +0.228       +0.358       +0.376       +0.272       +0.272
shift  fast    +0.032       +0.133       +0.216       +0.229       +0.187       +0.188
bist   slow    +0.382       +0.383       +0.601       +0.635       +0.666       +0.669
bist   typ     +0.227       +0.228       +0.358       +0.376       +0.379       +0.381
bist   fast    +0.132       +0.133       +0.215       +0.228       +0.237       +0.238
=====  ======  ===========  ===========  ===========  ===========  ===========  ===========

Every mode now has the functional mode's hold margin at the fast corner, +0.133 ns, and the worst
setup slack moved from +0.385 to +0.384 ns (func, slow). The bist mode reads the functional
constraints, so its figures equal func's. The removal checks were not repaired and did not need it.
