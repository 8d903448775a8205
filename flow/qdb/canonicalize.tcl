# register arrays become registers named ARRAY[INDEX] before synthesis's memory passes, whose port merging
# otherwise names them by wider words chosen anew with each change of the design
yosys proc
yosys memory_collect
yosys memory_map
