# Every net whose SPEF index ends in 7 loses its parasitics, as an extraction cut short would leave it.
/^\*D_NET \*[0-9]*7 /,/^\*END/d
