# Sign-off's top mutant 25: 'state == SCAN' inverted in the enable of the chain base's clock gate.
s/^    \.enable    (((state == SCAN) \& (\&done_seen)) | reset_core),$/    .enable    (((state != SCAN) \& (\&done_seen)) | reset_core),/
