# Move the first segment of every signal wire that starts on Metal3 up to TopMetal1
/^NETS /,/^END NETS/s/+ ROUTED Metal3 (/+ ROUTED TopMetal1 (/
