# expect: macro orientation
/^    - g_bank\\\[0\\\]\.u_controller\.u_ram\.u_macro RM_/s/) N ;$/) W ;/
