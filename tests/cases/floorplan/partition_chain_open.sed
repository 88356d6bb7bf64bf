# expect: chains
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/s/ ( [^ ]* SCD )//
