# expect: macro orientation
/^    - u_partition1 shg_partition /s/) FN ;$/) N ;/
