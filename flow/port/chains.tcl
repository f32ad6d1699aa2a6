# chains by clock domain, in the order of the scan ports
set scan_chains {
  {name fclk clock fclk scan_in scan_in[0] scan_out scan_out[0]}
  {name pclk clock pclk scan_in scan_in[1] scan_out scan_out[1]}
}
set scan_first_stages {*_sync.meta*}
