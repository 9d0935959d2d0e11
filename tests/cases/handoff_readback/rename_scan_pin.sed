# The abstract with its scan pin scan_in[2] under another name.
s/\<scan_in\[2\]/scan_spare[2]/g
