+skip_reset=core
