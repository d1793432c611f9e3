# Release 3.0, the four-stage derivative of release 1.4: settings read after flow/settings.tcl.
# plain Tcl only, since synthesis and tclsh read this file too
