s/else if (count \&\& (value != 16'hFFFF))/else if (count)/
