# Runs of the patched bench beyond the locked bench's twelve, plusargs of one run a line. The fix's checks are
# carried by the locked runs, because sign-off takes twelve runs at most, so this list is empty.
