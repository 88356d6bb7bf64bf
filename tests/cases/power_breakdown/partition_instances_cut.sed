# level: shg_partition
# input: instances
# expect: instances.tsv line 20000: unparsed
20000{
s/\t[^\t]*$//
q
}
