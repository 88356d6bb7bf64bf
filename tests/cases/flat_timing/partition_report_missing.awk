# file: shg_partition/report.json
# expect: outputs
# a sign-off run that stopped before it wrote its report
{ next }
