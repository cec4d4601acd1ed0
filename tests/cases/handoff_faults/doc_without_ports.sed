# Take the markers of the port table out of the integration notes
/^\.\. ports: \(begin\|end\)$/d
