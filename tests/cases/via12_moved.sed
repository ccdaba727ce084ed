# Moves the first VIA12 of the regular nets to another point: the frozen V1 check must reject it.
/^NETS /,${
  /M1 ( [0-9]* [0-9]* ) VIA12/{
    s//M1 ( 1009 1045 ) VIA12/
    :rest
    n
    b rest
  }
}
