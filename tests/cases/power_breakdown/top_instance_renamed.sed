# level: shg_top
# input: instances
# expect: is listed in instances.tsv only
0,/^u_config\./s/^u_config\./u_configuration./
