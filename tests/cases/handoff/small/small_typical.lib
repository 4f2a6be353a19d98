library (small_typical) {
  cell ("small") {
  }
}
