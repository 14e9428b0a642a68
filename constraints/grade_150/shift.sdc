# 150 GS/S GRADE
# Scan shift runs at 10 ns in every grade, so the release constraints apply as they are.
source [file join [file dirname [file dirname [file normalize [info script]]]] shift.sdc]
