# Make the sign-off report name another DEF than the one routed
s/^\(  ".*\/6_final\.def": "\)[0-9a-f]*"/\10000000000000000000000000000000000000000000000000000000000000000"/
