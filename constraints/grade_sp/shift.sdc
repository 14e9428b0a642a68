# RELEASE 1.4, SPARE CELLS
# Scan shift runs at 10 ns in every variant, so the release constraints apply as they are.
source [file join [file dirname [file dirname [file normalize [info script]]]] shift.sdc]
