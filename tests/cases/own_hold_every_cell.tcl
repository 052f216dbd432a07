# Every cell taken for a hold buffer
set ::env(HOLD_PREFIX) ""
