# Bad input of the global route overflow check: every route's congestion total becomes 7 tracks
/^Total  *[0-9]/s/[0-9][0-9]*$/7/
