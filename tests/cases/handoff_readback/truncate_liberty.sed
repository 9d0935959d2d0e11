# The view ends inside its cell, just before the pin sts_idle, as a copy cut short would.
/pin("sts_idle")/,$d
