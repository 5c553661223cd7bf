# u_group_5 without parasitics
dict unset partition_spefs u_group_5
