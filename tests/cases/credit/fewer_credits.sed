# file: rtl/common/shg_partition_records.sv
# expect: 5 some fail
# the partition starts with four credits against eight rows in the top
s/^\(\s*credits <= CREDIT_BITS'\)(TOP_RECORD_DEPTH);/\1(TOP_RECORD_DEPTH - 4);/
