# htx_data[0] and htx_data[1] trade their shapes in a copy of the abstract.
s/^  PIN htx_data\[0\]$/  PIN htx_data_swap/
s/^  END htx_data\[0\]$/  END htx_data_swap/
s/^  PIN htx_data\[1\]$/  PIN htx_data[0]/
s/^  END htx_data\[1\]$/  END htx_data[0]/
s/^  PIN htx_data_swap$/  PIN htx_data[1]/
s/^  END htx_data_swap$/  END htx_data[1]/
