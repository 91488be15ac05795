# Moves the shape of afe_data1[4] 0.49 um up the notch edge
/^  PIN afe_data1\[4\]$/,/^  END afe_data1\[4\]$/s/^\( *\)RECT .*/\1RECT  87.822 94.380 87.906 94.404 ;/
