/pin\("rd_valid"\)/,/^    }$/{
  /setup_rising/,/^      }$/{
    /^ *(values\(|")/s/-?[0-9]+(\.[0-9]+)?/200/g
  }
}
