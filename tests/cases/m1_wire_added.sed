/^NETS /,${
  /+ ROUTED /{
    s//+ ROUTED M1 ( 1000 1000 ) ( 2000 * )\n      NEW /
    :rest
    n
    b rest
  }
}
