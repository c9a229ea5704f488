s/(8'hff << pointer\[bank\])/((bank == 1 ? 8'hfd : 8'hff) << pointer[bank])/
