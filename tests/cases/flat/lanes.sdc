# no lane constraints in the small case
