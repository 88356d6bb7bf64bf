# expect: chains
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/s/ ( PIN scan_in\[0\] ) .* + USE/ ( PIN scan_in[0] ) + USE/
