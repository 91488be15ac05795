# Swaps bin_data[3] and bin_data[4] in the pin order
s/ bin_data\[3\] / bin_data[@] /
s/ bin_data\[4\] / bin_data[3] /
s/ bin_data\[@\] / bin_data[4] /
