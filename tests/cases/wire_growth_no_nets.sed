/^NETS [0-9]* ;$/,/^END NETS$/d
